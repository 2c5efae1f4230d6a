# expect FAIL VSS
# The bumps stand every 100 um, as the first plan of the integration notes had
# them, in place of every 30 um.
set bump_pitch 100
