/^ *- spare_20_hold_4 /d
s/ ( spare_20_hold_4 A )//
