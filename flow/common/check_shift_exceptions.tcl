source [file join [file dirname [info script]] asap7_libs.tcl]
foreach lib [concat [asap7_libs SS $::env(LIB_VT)] $::env(EXTRA_LIBS)] {
  read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# The shift constraints drop hold on the D inputs that the queues' crossings
# reach. That holds only where every such input belongs to a scan flop whose
# scan enable the constraints tie to 1, so the flop takes its scan input while
# shifting. Each endpoint is checked for that here.
set held {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SE"] {
  dict set held [get_full_name [get_cells -of_objects $pin]] 1
}

set endpoints {}
foreach queue $::env(QUEUES) {
  foreach pattern {u_sync_wr_gray.meta*/D u_sync_rd_gray.meta*/D} {
    set pins [get_pins -quiet $queue.$pattern]
    if { [llength $pins] == 0 } {
      puts "FAIL  $queue.$pattern matches no pin"
      exit 1
    }
    lappend endpoints {*}$pins
  }
  set words [get_cells -quiet $queue.mem*]
  if { [llength $words] == 0 } {
    puts "FAIL  $queue.mem* matches no cell"
    exit 1
  }
  # the queue words' data endpoints, from the setup paths, which the mode still times
  set data_inputs [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == D"]
  foreach path [find_timing_paths -from $words -to $data_inputs -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend endpoints [get_property $path endpoint]
  }
}
foreach extra $::env(EXTRA_ENDPOINTS) {
  lappend endpoints {*}[get_pins $extra]
}

set checked 0
set bad {}
foreach pin $endpoints {
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  incr checked
  if { [get_property $pin lib_pin_name] ne "D" || ![dict exists $held [get_full_name $cell]] } {
    lappend bad "$name ([get_property $cell ref_name])"
  }
}
if { [llength $bad] > 0 } {
  puts "FAIL  [llength $bad] of $checked endpoints are not the D input of a scan flop with its enable held"
  foreach line [lrange $bad 0 9] {
    puts "        $line"
  }
  exit 1
}
puts "pass  $checked endpoints of the queues' crossings are D inputs of scan flops with the enable held at 1"
