# Wire parasitics of one layout, each way they are made

# Take inputs from the RC_ variables that rc_correlation.py sets
proc env_value {name} {
  if {![info exists ::env($name)]} {
    puts "ERROR missing environment variable $name"
    exit 2
  }
  return $::env($name)
}

proc note {text} {
  puts "rc: $text"
  flush stdout
}

# Read both corners, the layout and the constraints
# The fast corner is read only so that per-corner wire values can be set; every
# figure written is the slow corner's.
set layout [env_value RC_LAYOUT]
define_corners slow fast
foreach liberty [env_value RC_SLOW_LIBS] {
  read_liberty -corner slow $liberty
}
foreach liberty [env_value RC_FAST_LIBS] {
  read_liberty -corner fast $liberty
}
if {[file extension $layout] eq ".def"} {
  foreach lef [env_value RC_LEFS] {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}
read_sdc [env_value RC_SDC]
set_propagated_clock [all_clocks]
source [env_value RC_SCRIPT]
foreach script [env_value RC_CALIBRATION] {
  source $script
}
set_routing_layers -signal [env_value RC_LAYERS] -clock [env_value RC_LAYERS]
set out [env_value RC_OUT]
file mkdir $out

# List the pins of every net, and the timing endpoints
set nets {}
foreach net [get_nets *] {
  set pins [get_pins -of_objects $net]
  if {[llength $pins] < 2} {
    continue
  }
  set drivers {}
  set loads {}
  foreach pin $pins {
    if {[get_property $pin direction] eq "output"} {
      lappend drivers $pin
    } else {
      lappend loads $pin
    }
  }
  if {[llength $drivers] != 1 || ![llength $loads]} {
    continue
  }
  lappend nets [get_full_name $net] [lindex $drivers 0] $loads
}
set endpoints [all_registers -data_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins [$inst getName]/*] {
      if {[get_property $pin direction] eq "input"} {
        lappend endpoints $pin
      }
    }
  }
}
note "[expr {[llength $nets] / 3}] nets with one driver, [llength $endpoints] endpoints"

# Late values are the worse of the two corners, which is the slow one
proc value {object property} {
  set number [get_property $object $property]
  if {![string is double -strict $number]} {
    return NA
  }
  return $number
}

# Write each pin's late arrivals and slews, and each endpoint's setup slack
proc write_timing {name} {
  set file [open [file join $::out pins_$name.tsv] w]
  puts $file "net\tpin\trole\tarrival_rise\tarrival_fall\tslew_rise\tslew_fall"
  foreach {net driver loads} $::nets {
    foreach pin [list $driver {*}$loads] role [list driver {*}[lrepeat [llength $loads] load]] {
      puts $file [join [list $net [get_full_name $pin] $role [value $pin arrival_max_rise] \
        [value $pin arrival_max_fall] [value $pin slew_max_rise] [value $pin slew_max_fall]] \t]
    }
  }
  close $file
  set file [open [file join $::out endpoints_$name.tsv] w]
  puts $file "pin\tslack"
  foreach pin $::endpoints {
    puts $file "[get_full_name $pin]\t[value $pin slack_max]"
  }
  close $file
  note "$name: timed"
}

# Set the cut layers' resistance from the technology LEF, and return the old values
proc use_lef_cuts {} {
  set tech [ord::get_db_tech]
  set file [open [env_value RC_TECH_LEF]]
  set text [read $file]
  close $file
  set saved {}
  foreach {all layer body} [regexp -all -inline {LAYER\s+(\S+)\s*\n(.*?)END\s+\1} $text] {
    if {[regexp {TYPE\s+CUT\s*;} $body] && [regexp {\n\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $body -> ohms]} {
      set cut [$tech findLayer $layer]
      dict set saved $layer [$cut getResistance]
      $cut setResistance $ohms
    }
  }
  return $saved
}

# Copy a SPEF with its capacitance unit scaled
proc scale_spef {source target scale} {
  set file [open $source]
  set text [read $file]
  close $file
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
    error "no capacitance unit line in $source"
  }
  set file [open $target w]
  puts -nonewline $file $text
  close $file
}

# Time each set of parasitics in turn
# Estimates go first, so that no extraction rules are in force for them.
foreach set [env_value RC_SETS] {
  lassign [split $set =] name source
  if {$source eq ""} {
    set source $name
  }
  set spef [file join $out $name.spef]
  switch -glob -- $source {
    placement -
    global_routing {
      estimate_parasitics -$source -spef_file $spef

      # Keep the slow scene's file where a file is written for each
      set slow_spef [file rootname $spef]_slow.spef
      if {[file exists $slow_spef]} {
        file rename -force $slow_spef $spef
        file delete [file rootname $spef]_fast.spef
      }
    }
    extraction {
      extract_parasitics -ext_model_file [env_value RC_RULES]
      write_spef $spef
      read_spef $spef
    }
    eco {
      set saved [use_lef_cuts]
      extract_parasitics -ext_model_file [env_value RC_RULES]
      write_spef $spef.unscaled
      scale_spef $spef.unscaled $spef [env_value RC_CAP_SCALE]
      file delete $spef.unscaled
      read_spef $spef
      dict for {layer ohms} $saved {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      }
    }
    *.spef {
      read_spef $source
      file delete $spef
      file link -symbolic $spef [file normalize $source]
    }
    default {
      puts "ERROR unknown parasitics $source"
      exit 2
    }
  }
  note "$name: parasitics from $source"
  write_timing $name
}
