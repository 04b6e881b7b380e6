# Scales every resistance and capacitance of a SPEF by the factor scale (awk -v scale=0.85)
/^\*D_NET/ { $3 = $3 * scale; print; next }
/^\*(CAP|RES)/ { section = 1; print; next }
/^\*/ { section = 0; print; next }
section && NF >= 3 { $NF = $NF * scale; print; next }
{ print }
