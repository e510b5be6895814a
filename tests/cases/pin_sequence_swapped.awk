# hdr_data[465] and hdr_data[469], both on M4, trade places
{ line[NR] = $0 }
/^    - / { pin = $2 }
/\+ (FIXED|PLACED) \(/ && pin == "hdr_data[465]" { first = NR }
/\+ (FIXED|PLACED) \(/ && pin == "hdr_data[469]" { second = NR }
END {
    if (!first || !second) {
        print "pin_sequence_swapped.awk: pins not found" > "/dev/stderr"
        exit 1
    }
    held = line[first]
    line[first] = line[second]
    line[second] = held
    for (i = 1; i <= NR; i++) print line[i]
}
