proc inline {file out} {
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  foreach line $lines {
    if {[regexp {^\s*(source|read_sdc)\s+(.+?)\s*$} $line -> command argument]} {
      # Paths may be written relative to the including file, as in [info script].
      info script $file
      set included [subst $argument]
      puts $out "# $command $included"
      inline $included $out
      puts $out "# end of $included"
    } else {
      puts $out $line
    }
  }
}

lassign $argv input output
set out [open $output.tmp w]
inline $input $out
close $out
file rename -force $output.tmp $output
