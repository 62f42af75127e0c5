# Swap the flops at positions 10 and 11 of chain 2

$1 == "flop" && $2 == 2 && $3 == 10 { first = $4; first_inverted = $5; next }
$1 == "flop" && $2 == 2 && $3 == 11 {
    print "flop 2 10 " $4 " " $5
    print "flop 2 11 " first " " first_inverted
    swapped = 1
    next
}
{ print }
END { if (!swapped) { print "chains_swapped.awk: chain 2 has no flops at positions 10 and 11" > "/dev/stderr"; exit 1 } }
