# NETLIST EDITS
# The database escapes brackets in names (a\[0\]) and netlists do not, so
# cells and nets are found by their names without the escapes.
proc eco_plain {name} {
  string map {\\ ""} $name
}

proc eco_index_names {block} {
  global eco_insts eco_nets
  array unset eco_insts
  array unset eco_nets
  foreach inst [$block getInsts] {
    set eco_insts([eco_plain [$inst getName]]) $inst
  }
  foreach net [$block getNets] {
    set eco_nets([eco_plain [$net getName]]) $net
  }
}

proc eco_find_inst {name} {
  global eco_insts
  if {![info exists eco_insts($name)]} {
    utl::error FLW 960 "ECO: no cell $name in the database"
  }
  return $eco_insts($name)
}

proc eco_find_net {name} {
  global eco_nets
  if {![info exists eco_nets($name)]} {
    utl::error FLW 961 "ECO: no net $name in the database"
  }
  return $eco_nets($name)
}

proc eco_net_create {block name} {
  global eco_nets
  if {[info exists eco_nets($name)]} {
    utl::error FLW 962 "ECO: net $name exists already"
  }
  set eco_nets($name) [odb::dbNet_create $block $name]
}

proc eco_inst_create {block master_name name} {
  global eco_insts eco_added
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 963 "ECO: no master $master_name"
  }
  if {[info exists eco_insts($name)]} {
    utl::error FLW 964 "ECO: cell $name exists already"
  }
  set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
  set eco_insts($name) $inst
  lappend eco_added $inst
}

# A pin that moves to another net leaves the old one. Bus pins of macros are
# named with their bit (A_ADDR[3]).
proc eco_connect {inst_name pin_name net_name} {
  set inst [eco_find_inst $inst_name]
  set pin [$inst findITerm $pin_name]
  if {$pin eq "NULL"} {
    utl::error FLW 965 "ECO: no pin $pin_name on $inst_name"
  }
  set net [eco_find_net $net_name]
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  $pin connect $net
}

proc eco_inst_remove {inst_name} {
  global eco_insts eco_removed
  set inst [eco_find_inst $inst_name]
  set nets {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  lappend eco_removed $inst_name
  odb::dbInst_destroy $inst
  unset eco_insts($inst_name)

  # A net left with no pins goes too, with its wires.
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      global eco_nets
      unset -nocomplain eco_nets([eco_plain [$net getName]])
      odb::dbNet_destroy $net
    }
  }
}
