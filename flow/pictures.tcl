# Conch-DEMOD layout pictures for runs/: the routed block and its placement density
# env: DB, OUT (folder)
read_db $::env(DB)
set out $::env(OUT)
file mkdir $out

save_image -resolution 2 [file normalize $out/routed.png]
save_image -resolution 2 -display_option {Nets/* false} -display_option {Instances/StdCells/* false} \
  -display_option {{Heat Maps/Placement Density} true} [file normalize $out/density.png]
