# Drops the hard placement blockage and counts one blockage fewer.
$1 == "BLOCKAGES" { $2 = $2 - 1; print; next }
$2 == "PLACEMENT" && $3 == "RECT" { next }
{ print }
