# Abstract LEF of the block

# Every layer that the layout uses is blocked over the whole die, and the pins keep their own
# shapes. The hand-off copy then keeps the blockages of li1 to met4 alone, because met5 holds
# nothing but the supply pins.
read_db $::env(BUILD_DIR)/final.odb
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUTPUT)
puts "abstract: written to $::env(VIEW_OUTPUT)"
