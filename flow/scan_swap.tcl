source flow/common.tcl

read_libraries
read_db $build_dir/pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]

# SYNCHRONIZERS
# Flops inside cft_sync stay plain and never join a chain.
set sync_prefixes {}
set channel [open $::env(FLOW_SYNC_LIST)]
foreach line [split [read $channel] \n] {
    if {[string trim $line] ne ""} {
        lappend sync_prefixes "[string trim $line]."
    }
}
close $channel

proc is_sync_flop {name} {
    global sync_prefixes
    foreach prefix $sync_prefixes {
        if {[string first $prefix $name] == 0} {
            return 1
        }
    }
    return 0
}

# FLOP SWAP
# DFFHQNx<n> becomes SDFHx<n> of the same threshold. Both store D and drive QN,
# so the function is unchanged with SE low. The masters differ in pin count, so
# each flop is rebuilt under its own name with its nets. SI stays open until the
# chains are stitched by location after the first global placement.
proc replace_master {inst master} {
    global block
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $master $name]
    dict for {pin net} $connections {
        [$new findITerm $pin] connect $net
    }
    return $new
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "net scan_en not found"
}
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
        if {[$master isSequential] && ![$master isBlock] && ![string match ICG* $master_name]} {
            error "[$inst getName]: $master_name has no scan twin in this flow"
        }
        continue
    }
    if {[is_sync_flop [$inst getName]]} {
        incr kept
        continue
    }
    set scan_master [$db findMaster ${scan_cell_prefix}x${drive}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $master_name"
    }
    set inst [replace_master $inst $scan_master]
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "SCAN swapped $swapped flops, kept $kept synchronizer flops"

save_stage scan_swap
