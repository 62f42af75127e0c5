# Move slice 1 ten microns east, which widens the channel to slice 0 to 30 um
$1 == "-" && $2 == "u_slice1" && $3 == "sba_slice" {
    for (field = 1; field <= NF; field++) {
        if ($field == "(") {
            $(field + 1) = $(field + 1) + 10000
            break
        }
    }
}
{ print }
