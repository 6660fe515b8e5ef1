# Deliberate fault: the plane macro gate enable is tied high, so all ten plane macros take every core edge while the function is unchanged
s/^\(    \.enable      (\)ce_in | reset\(),\)$/\11'b1\2/
