# expect FAIL setup-correlation
# Every setup slack of the sign-off reading is taken 1 ps lower, twice the
# tolerance, as a port budget counted from another reference pin would read.
BEGIN { FS = OFS = "\t" }
$1 == "slack" && $2 == "max" { $5 = sprintf("%.6f", $5 - 0.001) }
{ print }
