# Four sliced registers against slices_moved.tsv: two within two rows and 2 um of their
# slots, one 3.12 um and one 3 rows away.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slices_moved ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 3240 ) ;
ROW row_0 asap7sc7p5t 0 0 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- u_sliced.slice_a\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 540 ) FS ;
- u_sliced.slice_a\[1\] DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 540 ) FS ;
- u_sliced.slice_a\[2\] DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 2160 ) FS ;
- u_sliced.slice_b\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 7128 1620 ) FS ;
END COMPONENTS
END DESIGN
