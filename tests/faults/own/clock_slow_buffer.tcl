# One clock buffer of the tile 150 ps slower, so the flops behind it fall out of the window
set flop [lindex [all_registers -edge_triggered -clock_pins] 0]
set net [get_nets -of_objects [get_pins $flop]]
set driver [get_pins -of_objects $net -filter "direction == output"]
set cell [get_cells -of_objects $driver]
set input [get_pins -of_objects $cell -filter "direction == input"]
set_assigned_delay -cell -from $input -to $driver 150
puts "fault: [get_full_name $cell] delayed by 150 ps"
