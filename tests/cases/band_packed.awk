# Stacks every cell of the first stream on one point of the band, 10 um east
# of the keep-out and 10 um below it. The keep-out is the DEF's hard placement
# blockage, read in a first pass over the same file.
FNR == NR {
  if ($1 == "UNITS") scale = $4
  if ($2 == "PLACEMENT" && $3 == "RECT") {
    x = $9 + 10 * scale
    y = $6 - 10 * scale
  }
  next
}

$1 == "-" && index($2, "g_stream\\[0\\].") == 1 { packing = 1 }
packing && /\+ (PLACED|FIXED) / { sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( " x " " y " )") }
packing && /;$/ { packing = 0 }
{ print }
