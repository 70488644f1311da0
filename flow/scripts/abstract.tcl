# qrx_dsp abstract of the final layout
read_db $::env(IN_ODB)

# Every layer that holds a shape becomes one obstruction, so the chip routes over the block
# on no layer at all. The pins stay open at the edges, and the supply pins on M9.
write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
