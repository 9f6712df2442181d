# Parasitics of the routed wires as the sign-off reads them, for the routed stages of both levels and the
# partition's timing views
#
# The sign-off extracts the layout with OpenROAD's extractor and the kit's rules, and scales the capacitance
# to its max RC corner at the slow corner (1.12 times) and to its min RC corner at the fast one (0.88 times),
# as the C_UNIT of its parasitics files shows; the typical corner keeps it. The routed stages' own extraction
# read the same wires with about 3% more capacitance (median over the nets) and, without the cut layers'
# resistance, which the routed database does not take from the technology LEF, with a fifth of the
# resistance. Routed timing is therefore judged on OpenROAD's extraction of the stage's DEF, scaled the same
# way, and the stages' own extraction, which their repairs run, is given the cut resistances.
set ::corner_capacitance {slow 1.12 typ 1.0 fast 0.88}
set ::corner_extraction_script [file join [file dirname [file normalize [info script]]] extract.tcl]

proc scale_capacitance {source target factor} {
  set input [open $source]
  set output [open $target w]
  set section ""
  while {[gets $input line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set words [regexp -inline -all {\S+} $line]
      switch -- [lindex $words 0] {
        *D_NET {
          set line "*D_NET [lindex $words 1] [expr {[lindex $words 2] * $factor}]"
        }
        *CAP { set section cap }
        *CONN - *RES - *END { set section "" }
      }
    } elseif {$section eq "cap" && [string trim $line] ne ""} {
      set words [regexp -inline -all {\S+} $line]
      set line [join [lreplace $words end end [expr {[lindex $words end] * $factor}]]]
    }
    puts $output $line
  }
  close $input
  close $output
}

# each cut layer's resistance per cut from the technology LEF, given to the database's layers
proc take_cut_resistances {tech_lef} {
  set channel [open $tech_lef]
  set layer ""
  set cut 0
  set taken 0
  while {[gets $channel line] >= 0} {
    set words [regexp -inline -all {[^\s;]+} $line]
    switch -- [lindex $words 0] {
      LAYER {
        set layer [lindex $words 1]
        set cut 0
      }
      TYPE { set cut [expr {[lindex $words 1] eq "CUT"}] }
      RESISTANCE {
        if {$cut && $layer ne "" && [llength $words] == 2} {
          [[ord::get_db_tech] findLayer $layer] setResistance [lindex $words 1]
          incr taken
        }
      }
      END { set layer "" }
    }
  }
  close $channel
  if {!$taken} {
    error "no cut resistance in $tech_lef"
  }
  puts "cut resistances taken from the technology LEF: $taken layers"
}

# OpenROAD's extraction of a DEF into a SPEF at nominal capacitance
proc extract_def {def spef lefs rules log} {
  set ::env(EXTRACT_LEFS) $lefs
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_RULES) $rules
  set ::env(EXTRACT_SPEF) $spef
  file delete $spef
  if {[catch {exec openroad -no_splash -no_init -threads 1 -exit $::corner_extraction_script >& $log}] ||
      ![file exists $spef]} {
    error "extraction of $def failed, see $log"
  }
}

# The stage's wires, written as DEF, extracted and read at each corner of the session with that corner's
# factor; folder and name give the files, corners the session's named corners
proc read_corner_parasitics {folder name lefs rules corners} {
  write_def $folder/${name}_wires.def
  extract_def $folder/${name}_wires.def $folder/${name}_nominal.spef $lefs $rules $folder/${name}_extraction.log
  foreach corner $corners {
    scale_capacitance $folder/${name}_nominal.spef $folder/${name}_$corner.spef [dict get $::corner_capacitance $corner]
    read_spef -corner $corner $folder/${name}_$corner.spef
  }
}

# the same for a session of one corner without a name, read from the file spef
proc read_one_corner_parasitics {folder name lefs rules corner spef} {
  write_def $folder/${name}_wires.def
  extract_def $folder/${name}_wires.def $folder/${name}_nominal.spef $lefs $rules $folder/${name}_extraction.log
  scale_capacitance $folder/${name}_nominal.spef $spef [dict get $::corner_capacitance $corner]
  read_spef $spef
}
