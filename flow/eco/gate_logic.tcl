# each output's function of the inputs, from Liberty
proc cell_logic {master} {
  if {![dict exists $::cell_logic $master]} {
    set outputs {}
    set inputs {}
    set cell [lindex [get_lib_cells */$master] 0]
    if {$cell ne ""} {
      foreach pin [get_lib_pins -of_objects $cell] {
        set name [get_property $pin name]
        if {[get_property $pin direction] eq "output"} {
          regsub -all {[A-Za-z_][A-Za-z0-9_]*} [get_property $pin function] {$value(&)} function
          lappend outputs $name [string map {* && + ||} $function]
        } elseif {[get_property $pin direction] eq "input"} {
          lappend inputs $name
        }
      }
    }
    dict set ::cell_logic $master [list $outputs $inputs]
  }
  return [dict get $::cell_logic $master]
}

# each output's value over the free inputs, given some inputs' values: 0,
# 1, the name of the input it follows, or nothing
proc gate_outcome {master values} {
  lassign [cell_logic $master] outputs inputs
  set free {}
  foreach pin $inputs {
    if {[dict exists $values $pin]} {
      set value($pin) [dict get $values $pin]
    } else {
      lappend free $pin
    }
  }
  set outcome {}
  foreach {pin function} $outputs {
    set seen {}
    set follows $free
    for {set draw 0} {$draw < (1 << [llength $free])} {incr draw} {
      set bit 0
      foreach input $free {
        set value($input) [expr {($draw >> $bit) & 1}]
        incr bit
      }
      set result [expr $function ? 1 : 0]
      dict set seen $result 1
      set still {}
      foreach input $follows {
        if {$value($input) == $result} {
          lappend still $input
        }
      }
      set follows $still
    }
    if {[dict size $seen] == 1} {
      lappend outcome $pin [dict keys $seen]
    } elseif {[llength $follows] == 1} {
      lappend outcome $pin [lindex $follows 0]
    } else {
      lappend outcome $pin {}
    }
  }
  return $outcome
}
set cell_logic [dict create]
