# Output pins on setup paths from the clocks in from to those in to, inside the margin,
# whose cell delay exceeds the bound, as a dict from pin name to {delay endpoint}.
proc slow_drivers {margin bound from to} {
  set found [dict create]
  foreach path_end [find_timing_paths -path_delay max -slack_max $margin \
                      -from [get_clocks $from] -to [get_clocks $to] \
                      -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output" &&
          ![$pin is_top_level_port] && $arrival - $previous > $bound} {
        dict set found [get_full_name $pin] \
          [list [format %.3f [expr {$arrival - $previous}]] [get_full_name [$path_end pin]]]
      }
      set previous $arrival
    }
  }
  return $found
}
