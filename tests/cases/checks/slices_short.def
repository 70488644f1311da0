# Four bits of a derotator table register, named as the old synthesis named them. Bits 0
# and 1 carry the name of the multiplier's Booth digit that they feed, so the slot stage
# gave only bits 2 and 3 a slot in slices_short.tsv, and those two sit exactly on them.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slices_short ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 3240 ) ;
ROW row_0 asap7sc7p5t 0 0 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- u_datapath.u_phase_derotator.u_mult_x.g_product\[0\].g_recode_b.u_mult.g_level\[0\].g_partial.g_digit\[0\].one$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
- u_datapath.u_phase_derotator.u_mult_x.g_product\[0\].g_recode_b.u_mult.g_level\[0\].g_partial.g_digit\[0\].negative$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
- u_datapath.u_phase_derotator.cosine_x\[2\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
- u_datapath.u_phase_derotator.cosine_x\[3\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 810 ) FS ;
END COMPONENTS
END DESIGN
