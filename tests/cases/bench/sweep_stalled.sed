/^  logic sweep_claim;$/,/^$/d
s/ & ~bist_active & ~sweep_claim;$/ \& ~bist_active;/
/^  logic \[6:0\]           sweep_debt_q;$/d
/^  logic \[7:0\]           sweep_debt_added;$/d
/^  \/\/ SWEEP DEBT$/{
:block
N
/\n  end\n$/!b block
d
}
/^  \/\/ the sweep debt stays within a trigger of its limit$/,/^$/d
