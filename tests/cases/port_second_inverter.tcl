# Inverters put before flit_tx_valid until its path from the register holds two.
set block [ord::get_db_block]
set port_net [[$block findBTerm flit_tx_valid] getNet]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$net getName] has no driver"
}

set inverters 0
set net $port_net
while 1 {
    set inst [[net_driver $net] getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
        incr inverters
    } elseif {![string match BUF* $master]} {
        break
    }
    set net [[$inst findITerm A] getNet]
}

set inverter [[ord::get_db] findMaster INVx1_ASAP7_75t_R]
for {set added 1} {$inverters < 2} {incr added; incr inverters} {
    set driver [net_driver $port_net]
    set cell [odb::dbInst_create $block $inverter port_case_inverter_$added]
    set inner [odb::dbNet_create $block port_case_net_$added]
    $driver disconnect
    $driver connect $inner
    [$cell findITerm A] connect $inner
    [$cell findITerm Y] connect $port_net
}
