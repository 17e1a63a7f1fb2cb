# The clock period cut by a fifth, whichever grade the file is of
/^create_clock -name clk -period / { $5 = sprintf("%.4f", $5 * 0.8) }
{ print }
