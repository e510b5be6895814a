read_db $::env(SPARE_CASE_DB)
set block [ord::get_db_block]
set spare [$block findInst spare_00_xor2]
set tie [[$spare findITerm A] getNet]
lassign [$spare getLocation] spare_x spare_y

# NEAREST REGISTER
set nearest {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} continue
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x - $spare_x, $y - $spare_y)}]
    if {![llength $nearest] || $distance < [lindex $nearest 0]} {
        set nearest [list $distance [$output getNet] [$inst getName]]
    }
}
lassign $nearest distance logic register

# EDIT
# Done as a metal fix does it, with dont_touch set again on the tie net, but
# the spare is left off the list of used spares.
$spare setDoNotTouch 0
$tie setDoNotTouch 0
[$spare findITerm A] disconnect
[$spare findITerm A] connect $logic
$tie setDoNotTouch 1
puts "spare_00_xor2/A moved from [$tie getName] to [$logic getName], the output of $register"

write_db $::env(SPARE_CASE_OUT)
