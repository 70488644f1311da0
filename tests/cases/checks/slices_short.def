# Four bits of a derotator table register on their slots, and two bits of its index
# register, which the RTL declares (slices_short_rtl.txt) but the slot table
# (slices_short.tsv) leaves without a slot, as the first slice table did. The exempt
# counter needs no slot.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slices_short ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 3240 ) ;
ROW row_0 asap7sc7p5t 0 0 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
- u_datapath.u_phase_derotator.cosine_x\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 0 ) FS ;
- u_datapath.u_phase_derotator.cosine_x\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
- u_datapath.u_phase_derotator.cosine_x\[2\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 540 ) FS ;
- u_datapath.u_phase_derotator.cosine_x\[3\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 810 ) N ;
- u_datapath.u_phase_derotator.index_x\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 0 ) FS ;
- u_datapath.u_phase_derotator.index_x\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 270 ) N ;
- u_datapath.u_phase_derotator.count\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 0 ) FS ;
END COMPONENTS
END DESIGN
