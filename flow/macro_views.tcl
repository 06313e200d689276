# Run-time copies of one SRAM's views: tclsh flow/macro_views.tcl MACRO OUT_DIR

lassign $argv macro out_dir
set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
file mkdir $out_dir

proc slurp {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc spill {path text} {
  set channel [open $path.tmp w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.tmp $path
}

# Liberty without the 0.04 ns pin slew limit, which no cell can meet at the
# slow corner and which stops repair_design. The SDC's limit applies instead.
set lib_name ${macro}_TT_1p8V_25C.lib
set text [slurp $kit_dir/lib/$lib_name]
set removed [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*\n} $text {} text]
if {$removed == 0} {
  error "$lib_name: no 0.04 ns max_transition found"
}
spill $out_dir/$lib_name $text

# LEF with a gate area on each input pin, so that the router's antenna repair
# sees the nets into the macro. The kit's LEF has no antenna values.
set lines {}
set added 0
foreach line [split [slurp $kit_dir/lef/$macro.lef] "\n"] {
  lappend lines $line
  if {[regexp {^(\s*)DIRECTION INPUT ;} $line -> indent]} {
    lappend lines "${indent}ANTENNAGATEAREA 0.06 ;"
    incr added
  }
}
if {$added == 0} {
  error "$macro.lef: no input pins found"
}
spill $out_dir/$macro.lef [join $lines "\n"]
puts "$macro: $removed slew limits removed, $added input pins given a gate area"
