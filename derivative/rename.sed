# minke_l3: the engine at three lanes under its own name, for sed -f on the copy's top and benches

# lane count
s/^`define MINKE_LANES 4$/`define MINKE_LANES 3/

# module and its instances
s/^module minke #($/module minke_l3 #(/
s/^\( *\)minke \(dut\|engine\) ($/\1minke_l3 \2 (/
