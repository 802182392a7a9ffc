# Scan outputs: a port buffer between the last flop of each chain and its scan_out port.
# The port buffering before global placement passes over these ports, which a tie cell drives until
# scan_stitch.tcl replaces it, so the stitch leaves a port on the last flop's output net, which also
# feeds that flop's functional loads. The electrical check of runs 023 and 027 found seven ports so,
# the others having been buffered by the repair at placement.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
set added 0
set ports 0
foreach port [$block getBTerms] {
    if {![regexp {^scan_out\[([0-9]+)\]$} [$port getName] -> index]} continue
    incr ports
    set net [$port getNet]
    if {$net eq "NULL"} {
        utl::error FLW 945 "scan outputs: [$port getName] is on no net"
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
        utl::error FLW 946 "scan outputs: [$port getName] has no driver"
    }
    if {[string match BUF* [[[$driver getInst] getMaster] getName]] && [llength [$net getITerms]] == 1} continue
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$index"]
    set port_net [odb::dbNet_create $block "scan_chain_${index}_out"]
    $port disconnect
    $port connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set pin_box [$port getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$port_buffer getWidth], [$pin_box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$port_buffer getHeight], [$pin_box yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
}
if {$ports == 0} {
    utl::error FLW 947 "scan outputs: no scan_out port found"
}
utl::info FLW 948 "scan outputs: $added of $ports ports given a port buffer"
