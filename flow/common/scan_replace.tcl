set block [ord::get_db_block]
set db [ord::get_db]

# scan twins
# In the kit's Liberty the plain flops' QN and Q and the scan flops' QN all follow D (or SI),
# so each swap keeps the polarity and needs no inverter.
proc scan_twin {name} {
    if {[regexp {^DFF([HL])QNx([123])(_ASAP7_75t_[A-Z]+)$} $name -> edge drive suffix]} {
        return [list SDF${edge}x$drive$suffix QN QN]
    }
    if {[regexp {^DFF([HL])Qx4(_ASAP7_75t_[A-Z]+)$} $name -> edge suffix]} {
        return [list SDF${edge}x4$suffix Q QN]
    }
    return {}
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_replace: port scan_en has no net"
}

set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[string match SDF* $master_name]} {
        continue
    }
    set twin [scan_twin $master_name]
    if {![llength $twin]} {
        if {[string match DFF* $master_name]} {
            lappend refused "[$inst getName] ($master_name)"
        }
        continue
    }
    lassign $twin twin_name output twin_output
    set twin_master [$db findMaster $twin_name]
    if {$twin_master eq "NULL"} {
        error "scan_replace: $twin_name is not loaded"
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set connections [[$iterm getMTerm] getName] $net
        }
    }
    $inst rename "${name}_plain"
    set scan [odb::dbInst_create $block $twin_master $name]
    foreach {pin net} $connections {
        if {$pin eq $output} {
            set pin $twin_output
        }
        [$scan findITerm $pin] connect $net
    }

    # Until the chains are stitched, SI holds the flop's own state, which costs no tie cell and no new net.
    if {![dict exists $connections $output]} {
        error "scan_replace: $name drives nothing"
    }
    [$scan findITerm SI] connect [dict get $connections $output]
    [$scan findITerm SE] connect $scan_enable

    odb::dbInst_destroy $inst
    incr swapped
}

if {[llength $refused]} {
    error "scan_replace: no scan twin for [join $refused {, }]"
}
puts "scan_replace: $swapped flops swapped for scan flops"
