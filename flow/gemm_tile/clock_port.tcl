# clock port buffer
# The SDC budgets the tile's clock port with a BUFx4 as its driver, whose SS table gives 31 ps into
# 5.8 fF and 50 ps into 11.5 fF, against the grade's 40 ps on clock nets. The tree step leaves the port
# feeding the gate root and the register trunk's first link, about 25 um apart. One tree buffer at the
# pin takes the port's loads, so that the port sees one input and a short wire. It adds one stage to
# every clock path alike, so the skew inside the tile is unchanged; the top reads the latency from the
# tile's views. The repair's detailed placement legalises it.
set block [ord::get_db_block]
set port [$block findBTerm clk_core]
if {$port eq "NULL"} {
    error "clock_port: the tile has no clk_core port"
}
set port_net [$port getNet]
set master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
if {$master eq "NULL"} {
    error "clock_port: $::env(CTS_BUF_LIST) is not loaded"
}
set loads {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}
if {![llength $loads]} {
    error "clock_port: clk_core drives nothing"
}

set buffer [odb::dbInst_create $block $master clkbuf_port_clk_core]
set net [odb::dbNet_create $block clknet_port_clk_core]
$net setSigType CLOCK
[$buffer findITerm A] connect $port_net
[$buffer findITerm Y] connect $net
[$buffer findITerm VDD] connect [$block findNet VDD]
[$buffer findITerm VSS] connect [$block findNet VSS]
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
}

# at the pin, inside the core
set pin [$port getBBox]
set core [$block getCoreArea]
set x [expr {max([$core xMin], min([$pin xCenter], [$core xMax] - [$master getWidth]))}]
set y [expr {max([$core yMin], min([$pin yCenter], [$core yMax] - [$master getHeight]))}]
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
utl::info FLW 508 [format "clock_port: %s at (%.2f, %.2f) um takes the %d loads of clk_core" \
    [$buffer getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $loads]]
