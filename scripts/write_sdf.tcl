# INPUTS
set odb_file $::env(SDF_ODB)
set spef_file $::env(SDF_SPEF)
set sdf_file $::env(SDF_FILE)
set netlist_file $::env(SDF_NETLIST)
foreach file [list $odb_file $spef_file] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "missing input $file"
  }
}

# LIBRARIES
# The SRAM views exist at -55 C only, so the fast corner pairs them with the -40 C cells.
# The partition's abstract view is not read, so its instances in the top get no cell
# delays here. Each copy takes them from the partition's own file.
set corner $::env(SDF_CORNER)
switch $corner {
  slow_1p08V_125C { set sram_corner slow_1p08V_125C }
  typ_1p20V_25C { set sram_corner typ_1p20V_25C }
  fast_1p32V_m40C { set sram_corner fast_1p32V_m55C }
  default { error "no corner $corner" }
}
set refs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $refs/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $refs/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib
read_liberty $refs/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_$sram_corner.lib

# DESIGN AND PARASITICS
read_db $odb_file

# A SPEF of another layout names nets that this one lacks, and read_spef only warns.
sta::redirect_string_begin
read_spef $spef_file
set messages [sta::redirect_string_end]
puts -nonewline $messages
set missing [regexp -all -line {not found} $messages]
if {$missing > 0} {
  error "$missing objects of $spef_file are not in $odb_file"
}
report_parasitic_annotation

# INSTANCE NAMES
# Icarus splits an SDF instance name at every dot, escaped or not, so the dots that
# synthesis left in flat instance names become underscores. The SPEF is read first,
# because it names the instances as the database does.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first . $name] < 0} {
    continue
  }
  set new_name [string map {. _} $name]
  if {[$block findInst $new_name] ne "NULL" || [$block findNet $new_name] ne "NULL"} {
    error "instance $name cannot be renamed, $new_name is taken"
  }
  $inst rename $new_name
  incr renamed
}
puts "write_sdf: $renamed instance names without dots"

# NETLIST
# Physical-only cells are left out, as in the flow's final netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $type]} {
      lappend physical [$master getName]
    }
  }
}
set removed {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $physical [[$inst getMaster] getName]] >= 0} {
    dict set removed [$inst getName] 1
  }
}
write_verilog -remove_cells $physical $netlist_file

# SDF
set raw_file $sdf_file.raw
write_sdf -divider / -include_typ -no_timestamp $raw_file

# ICARUS FORM
# These changes let Icarus read the whole file:
# - timing checks are left out, as Icarus does not evaluate them and stops at a bit
#   select in a conditional one
# - interconnect to a physical-only cell is dropped, as the netlist has no such cell
# - interconnect to an output port of the top is dropped, as Icarus finds no module
#   input in a bench to put it on. The benches sample outputs half a period after the
#   edge. The partition keeps its own, which end on the top's cells.
# - interconnect of zero delay is dropped, which changes nothing and shortens the
#   annotation, as a fifth of the entries are zero
# - the header's operating conditions get the typical value that write_sdf leaves empty
# - a macro's read data arcs are given once for the whole bus, with the delays of bit 0,
#   since Icarus stops at a bit select in an IOPATH. The kit's Liberty has no arc from
#   the BIST clocks, so the functional clock's delay is copied to them.
set in [open $raw_file]
set out [open $sdf_file w]
set dropped 0
set ports 0
set top_level [expr {[$block getName] eq "hstx_top"}]
set zeros 0
set macro 0
set checks 0
while {[gets $in line] >= 0} {
  if {$checks} {
    set checks [expr {$line ne "  )"}]
    continue
  }
  if {$line eq "  (TIMINGCHECK"} {
    set checks 1
    continue
  }
  if {[regexp {^\s*\(INTERCONNECT \S+ (\S+) } $line -> sink]} {
    if {[regexp {^\s*\(INTERCONNECT \S+ \S+( \(0\.000:0\.000:0\.000\))+\)$} $line]} {
      incr zeros
      continue
    }
    if {$top_level && [string first / $sink] < 0} {
      incr ports
      continue
    }
    regsub -all {\\(.)} [file dirname $sink] {\1} sink
    if {[dict exists $removed $sink]} {
      incr dropped
      continue
    }
  }
  if {[regexp {^ \((VOLTAGE|PROCESS|TEMPERATURE) } $line]} {
    regsub {([-0-9.]+)::([-0-9.]+)} $line {\1:\1:\2} line
  }
  if {[regexp {^\s*\(CELLTYPE "(\S+)"\)} $line -> celltype]} {
    set macro [string match RM_IHPSG13_* $celltype]
    set bus_arcs {}
  }
  if {$macro && [regexp {^(\s*)\(IOPATH ([AB])_CLK ([AB]_DOUT)\[\d+\] (\(\S+\)) (\(\S+\))\)$} $line \
                   -> indent port bus rise fall]} {
    if {![dict exists $bus_arcs $port]} {
      dict set bus_arcs $port 1
      puts $out "${indent}(IOPATH ${port}_CLK $bus $rise $fall)"
      puts $out "${indent}(IOPATH ${port}_BIST_CLK $bus $rise $fall)"
    }
    continue
  }
  puts $out $line
}
close $in
close $out
file delete $raw_file
puts "write_sdf: interconnect left out: $dropped to physical-only cells, $ports to output ports, $zeros of zero delay"
puts "write_sdf: wrote $netlist_file and $sdf_file at $corner"
