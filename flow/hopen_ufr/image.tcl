set input_db $::env(IMAGE_DB)
source $::env(FLOW_DIR)/common/open.tcl

# The picture is drawn by KLayout from a DEF and the LEFs that it names.
write_def $::env(IMAGE_DEF)
puts "LEFS [join [concat $tech_lef $cell_lefs $macro_lefs $block_lefs] :]"
