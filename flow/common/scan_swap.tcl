source flow/common/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]

set enable_port [$block findBTerm scan_en]
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $enable_port connect $enable
}

# plain flops to their scan twins, under the same names and nets
set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regsub {^DFFHQN(x[0-9]+)} $master_name {SDFH\1} twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "no scan twin $twin_name"
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable
    incr swapped
  } elseif {[[$inst getMaster] isCore] && [[$inst getMaster] isSequential] && ![string match ICG* $master_name]} {
    lappend others "[$inst getName] ($master_name)"
  }
}
if {[llength $others]} {
  error "flops without a scan twin: [join [lrange $others 0 9] {, }]"
}
puts "scan: $swapped flops swapped"

global_connect

source flow/common/save.tcl
