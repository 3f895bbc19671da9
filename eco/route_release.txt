u_coordgen.sum_span_u\[22\]$_DFF_P_/SE
u_coordgen.e2_multiple_u\[37\]$_DFF_P_/SE
