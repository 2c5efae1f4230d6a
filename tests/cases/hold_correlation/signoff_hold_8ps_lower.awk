# expect FAIL hold-correlation
# Every hold slack of the sign-off reading is taken 8 ps lower, more than the
# tolerance, as a trunk extracted at another width would read.
BEGIN { FS = OFS = "\t" }
$1 == "slack" && $2 == "min" { $5 = sprintf("%.6f", $5 - 0.008) }
{ print }
