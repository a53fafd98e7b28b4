# Conch-DEMOD release 1.3 picture for runs/: the routed block
# env: DB, OUT (folder)
read_db $::env(DB)
set out $::env(OUT)
file mkdir $out

save_image -resolution 2 [file normalize $out/power-routed.png]
