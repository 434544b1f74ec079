set "::so::activity(clk)" {2.40498e+08 0.499996}
set "::so::activity(u_pair_unit.u_removed_stage.result\[0\]\$_DFF_P_.Q)" {1.2e+07 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
