BEGIN {
    cell = "spare_20_xor2"
    shift = 1.5                       # um east, beyond the 1 um that the check allows
}

$1 == "UNITS" && $2 == "DISTANCE" {
    units = $4
}

$1 == "-" && $2 == cell {
    for (field = 3; field < NF; field++) {
        if ($field == "(") {
            $(field + 1) += shift * units
            break
        }
    }
}

{
    print
}
