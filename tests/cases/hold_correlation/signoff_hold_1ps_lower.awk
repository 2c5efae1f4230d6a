# expect FAIL hold-correlation
# Every hold slack of the sign-off reading is taken 1 ps lower, twice the
# tolerance, as an extraction that gave the cuts no resistance would read.
BEGIN { FS = OFS = "\t" }
$1 == "slack" && $2 == "min" { $5 = sprintf("%.6f", $5 - 0.001) }
{ print }
