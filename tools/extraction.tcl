# Extraction of the functional ECO by OpenROAD's extractor, OpenRCX

# The router's extractor gives the release top's clock trunks (mostly on M6)
# 7 to 12% less capacitance than OpenRCX, which sign-off runs, and so 7 ps
# less skew at the top's thinnest hold end. The gap lies in the coupling to
# wires on the layers above and below: none of the router's extraction
# options or versions closes it, and it stays without the power grid.
# extract_layout writes the loaded layout as DEF beside the SPEF and has
# OpenROAD extract it with the flow's LEFs and rules and the platform's cut
# resistances. The caller reads the SPEF.

namespace eval ::eco_extraction {
  variable exe [auto_execok openroad]
}

# Cut resistances of the platform's set_layer_rc -via lines, in ohm
# The file gives them in the flow's resistance unit, kohm.
proc ::eco_extraction::cut_ohms { rc_file } {
  set reader [interp create -safe]
  $reader eval { set ::cuts {} }
  $reader eval {
    proc set_layer_rc { args } {
      if { [dict exists $args -via] && [dict exists $args -resistance] } {
        lappend ::cuts [dict get $args -via] [format %g [expr { 1000.0 * [dict get $args -resistance] }]]
      }
    }
    proc set_wire_rc { args } {}
  }
  set handle [open $rc_file]
  set text [read $handle]
  close $handle
  $reader eval $text
  set cuts [$reader eval { set ::cuts }]
  interp delete $reader
  if { [llength $cuts] == 0 } {
    error "ECO extraction: $rc_file sets no via resistance"
  }
  return $cuts
}

proc extract_layout { spef } {
  variable ::eco_extraction::exe
  if { $exe eq "" } {
    error "ECO extraction: openroad is not on the PATH"
  }
  foreach name {TECH_LEF SC_LEF RCX_RULES SET_RC_TCL} {
    if { ![info exists ::env($name)] || $::env($name) eq "" } {
      error "ECO extraction: $name is not set"
    }
  }
  set stem [file rootname $spef]
  set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) \
              [expr { [info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {} }]]
  set cuts [::eco_extraction::cut_ohms $::env(SET_RC_TCL)]
  file delete -force $spef $stem.def
  write_def $stem.def

  set handle [open $stem.openrcx.tcl w]
  puts $handle [join [list \
    [list foreach lef $lefs {read_lef $lef}] \
    [list read_def $stem.def] \
    [list foreach {layer ohms} $cuts {[[ord::get_db_tech] findLayer $layer] setResistance $ohms}] \
    [list define_process_corner -ext_model_index 0 X] \
    [list extract_parasitics -ext_model_file $::env(RCX_RULES)] \
    [list write_spef $spef]] \n]
  close $handle

  set threads [expr { [catch { thread_count } count] || $count < 1 ? 4 : $count }]
  if { [catch { exec {*}$exe -no_init -no_splash -threads $threads -exit $stem.openrcx.tcl \
                  > $stem.openrcx.log 2>@1 } message] || ![file exists $spef] } {
    error "ECO extraction: OpenROAD failed ($stem.openrcx.log): $message"
  }

  # The writer stamps the time of the run into the header. The date is
  # cleared, so that one layout gives the same SPEF in every build.
  set handle [open $spef]
  set text [read $handle]
  close $handle
  if { [regsub -line {^\*DATE ".*"$} $text {*DATE ""} text] != 1 } {
    error "ECO extraction: $spef has no date line"
  }
  set handle [open $spef w]
  puts -nonewline $handle $text
  close $handle
  puts "ECO extraction: $spef by OpenRCX, cut resistances [join $cuts { }] ohm"
}
