# gate netlists as flow/synth.tcl writes them, in arrays keyed by each netlist's tag
# a net's driver is {cell CELL PIN} or {port PORT}
proc read_netlist {tag file} {
  global cell_master cell_pins net_driver output_ports cells
  set handle [open $file]
  set text [read $handle]
  close $handle
  set cells($tag) {}
  set output_ports($tag) {}
  set name ""
  foreach line [split $text "\n"] {
    if {[string match "    .*" $line]} {
      if {![regexp {^    \.(\w+)\((.*?) ?\),?$} $line -> pin net]} {
        error "netlist $file: cannot read the connection '$line'"
      }
      if {[string index $net 0] eq "\{"} {
        set bits [regexp -all -inline {[^\s,\{\}]+} $net]
        set index [llength $bits]
        foreach bit $bits {
          lappend pins "$pin\[[incr index -1]\]" [string trimleft $bit \\]
        }
      } elseif {$net ne ""} {
        lappend pins $pin [string trimleft $net \\]
      }
    } elseif {$line eq "  );"} {
      set cell_pins($tag,$name) $pins
      lappend cells($tag) $name
    } elseif {[regexp {^  (\w+) (\S+) +\($} $line -> master name]} {
      set name [string trimleft $name \\]
      set cell_master($tag,$name) $master
      set pins {}
    } elseif {[regexp {^  (input|output|inout) (?:\[(\d+):(\d+)\] )?(\S+);$} $line -> direction msb lsb port]} {
      set bits [list $port]
      if {$msb ne ""} {
        set bits {}
        for {set index $msb} {$index >= $lsb} {incr index -1} {
          lappend bits "$port\[$index\]"
        }
      }
      foreach bit $bits {
        if {$direction eq "input"} {
          set net_driver($tag,$bit) [list port $bit]
        } else {
          lappend output_ports($tag) $bit
        }
      }
    } elseif {[string match "  assign *" $line]} {
      error "netlist $file: assignments are not expected: '$line'"
    }
  }

  foreach cell $cells($tag) {
    set master $cell_master($tag,$cell)
    foreach {pin net} $cell_pins($tag,$cell) {
      if {[pin_direction $master $pin] eq "output"} {
        set net_driver($tag,$net) [list cell $cell $pin]
      }
    }
  }
  puts "eco: $file has [llength $cells($tag)] cells and [llength $output_ports($tag)] output ports"
}

# masters and pins by their Liberty views
proc pin_direction {master pin} {
  global directions
  if {![info exists directions($master,$pin)]} {
    set lib_pin [lindex [get_lib_pins -quiet */$master/$pin] 0]
    if {$lib_pin eq ""} {
      error "eco: no Liberty pin $master/$pin"
    }
    set directions($master,$pin) [get_property $lib_pin direction]
  }
  return $directions($master,$pin)
}

# state: flops, latches, clock gates and macros; their outputs start a cone and their inputs end one
proc master_kind {master} {
  global kinds
  if {![info exists kinds($master)]} {
    set db_master [[ord::get_db] findMaster $master]
    if {$db_master eq "NULL"} {
      error "eco: no LEF master $master"
    }
    if {[$db_master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} {
      set kinds($master) state
    } elseif {[string match TIELO* $master]} {
      set kinds($master) low
    } elseif {[string match TIEHI* $master]} {
      set kinds($master) high
    } else {
      set kinds($master) logic
    }
  }
  return $kinds($master)
}

proc is_clock_pin {master pin} {
  return [expr {$pin in {CLK clk} || [string match *clk $pin]}]
}

# a register by its name without the suffix that yosys gives for the kind of flop
proc register_key {cell} {
  regsub {\$_.*$} $cell {} key
  return $key
}

# every output pin of a logic master as a Tcl expression over its inputs, from the Liberty function
proc output_function {master pin} {
  global functions
  if {![info exists functions($master,$pin)]} {
    set lib_pin [lindex [get_lib_pins -quiet */$master/$pin] 0]
    set function [$lib_pin function]
    if {$function eq "" || [regexp {[^A-Za-z0-9_()!*+^ ]} $function]} {
      error "eco: $master/$pin has the function '$function'"
    }
    set inputs [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
    if {[string first ^ $function] >= 0} {
      error "eco: $master/$pin has an exclusive or in '$function', whose precedence differs in Tcl"
    }
    set body [regsub -all {[A-Za-z_][A-Za-z0-9_]*} [string map {! ~ * & + |} $function] {$&}]
    set functions($master,$pin) [list $inputs [list [list {*}$inputs mask] "expr {($body) & \$mask}"]]
  }
  return $functions($master,$pin)
}

# random simulation of both netlists from the same values at every register output and input port,
# in words of 2^17 patterns
set pattern_bits 131072
set mask [expr {(1 << $pattern_bits) - 1}]
expr {srand(1101)}
set base_words {}
for {set w 0} {$w < 24} {incr w} {
  set word 0
  for {set part 0} {$part < $pattern_bits / 8192} {incr part} {
    set digits {}
    for {set chunk 0} {$chunk <= 8192 / 24} {incr chunk} {
      append digits [format %06x [expr {int(rand() * 0x1000000)}]]
    }
    set word [expr {($word << 8192) | ("0x$digits" & ((1 << 8192) - 1))}]
  }
  lappend base_words $word
}

proc leaf_value {name} {
  global leaf_values base_words pattern_bits mask
  if {![info exists leaf_values($name)]} {
    set value 0
    for {set k 0} {$k < 5} {incr k} {
      set word [lindex $base_words [expr {int(rand() * [llength $base_words])}]]
      set shift [expr {int(rand() * $pattern_bits)}]
      set value [expr {$value ^ ((($word << $shift) | ($word >> ($pattern_bits - $shift))) & $mask)}]
    }
    set leaf_values($name) $value
  }
  return $leaf_values($name)
}

proc net_value {tag net} {
  global values net_driver cell_master cell_pins mask
  if {[info exists values($tag,$net)]} {
    return $values($tag,$net)
  }
  if {$net eq "1'h0"} {
    return 0
  } elseif {$net eq "1'h1"} {
    return $mask
  } elseif {![info exists net_driver($tag,$net)]} {
    error "eco: net $net of netlist $tag has no driver"
  }
  set driver $net_driver($tag,$net)
  if {[lindex $driver 0] eq "port"} {
    set value [leaf_value port/[lindex $driver 1]]
  } else {
    lassign $driver - cell pin
    set master $cell_master($tag,$cell)
    switch [master_kind $master] {
      state { set value [leaf_value [register_key $cell]/$pin] }
      low { set value 0 }
      high { set value $mask }
      logic {
        lassign [output_function $master $pin] inputs lambda
        set connections [dict create {*}$cell_pins($tag,$cell)]
        set operands {}
        foreach input $inputs {
          lappend operands [net_value $tag [dict get $connections $input]]
        }
        set value [apply $lambda {*}$operands $mask]
      }
    }
  }
  set values($tag,$net) $value
  return $value
}

# logic cells back from a net to the registers, macros, ports and ties
proc cone_cells {tag net} {
  global net_driver cell_master cell_pins cone_seen
  set found {}
  set stack [list $net]
  while {[llength $stack]} {
    set stack [lassign $stack net]
    if {![info exists net_driver($tag,$net)]} continue
    set driver $net_driver($tag,$net)
    if {[lindex $driver 0] ne "cell"} continue
    set cell [lindex $driver 1]
    if {[master_kind $cell_master($tag,$cell)] ne "logic" || [info exists cone_seen($tag,$cell)]} continue
    set cone_seen($tag,$cell) 1
    lappend found $cell
    foreach {pin input} $cell_pins($tag,$cell) {
      if {[pin_direction $cell_master($tag,$cell) $pin] eq "input"} {
        lappend stack $input
      }
    }
  }
  return $found
}
