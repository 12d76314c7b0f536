# The cell in front of the worst setup endpoint 1 ns slower
set path [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
set endpoint [get_property $path endpoint]
set net [get_nets -of_objects $endpoint]
set driver [get_pins -of_objects $net -filter "direction == output"]
set cell [get_cells -of_objects $driver]
foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    set_assigned_delay -cell -from $input -to $driver 1000
}
puts "fault: [get_full_name $cell] delayed by 1 ns"
