# ==============================================================================
# scan_swap.tcl        flops to scan flops, test enables to scan_en
# ==============================================================================

set block [ord::get_db_block]

set scan_en_port [$block findBTerm scan_en]
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en_net
}

proc kept_out {name} {
    foreach pattern $::scan_keep_out {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Flop swap
# ------------------------------------------------------------------------------

# The scan twin takes the flop's name and its D, CLK and QN nets. Synchronizer
# stages stay plain flops, so that no chain starts or ends inside one.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^([A-Z]+x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> kind flavor]} {
        continue
    }
    set index [lsearch -exact $scan_map $kind]
    if {$index < 0 || $index % 2} {
        continue
    }
    set name [$inst getName]
    if {[kept_out $name]} {
        incr kept
        continue
    }

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set scan_master [[ord::get_db] findMaster [lindex $scan_map [expr {$index + 1}]]$flavor]
    $inst rename ${name}_plain
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    odb::dbInst_destroy $inst
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_en_net
    incr swapped
}
puts "scan flops: $swapped swapped, $kept synchronizer stages kept plain"

# ------------------------------------------------------------------------------
# Clock gate test enables
# ------------------------------------------------------------------------------

# Every gate's test enable goes to scan_en, which holds it open in shift.
# A tie cell that drove one and drives nothing else goes.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set enable [$inst findITerm SE]
    set tied [$enable getNet]
    $enable disconnect
    $enable connect $scan_en_net
    incr gates
    if {$tied eq "NULL" || [llength [$tied getITerms]] != 1 || [llength [$tied getBTerms]]} {
        continue
    }
    set tie [[lindex [$tied getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tied
    }
}
puts "clock gates on scan_en: $gates"
