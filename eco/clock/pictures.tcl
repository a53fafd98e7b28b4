# Conch-DEMOD release 1.2 pictures for runs/: the routed block and its clock nets alone
# env: DB, OUT (folder)
read_db $::env(DB)
set out $::env(OUT)
file mkdir $out

save_image -resolution 2 [file normalize $out/clock-routed.png]
save_image -resolution 2 -display_option {Nets/* false} -display_option {Nets/Clock true} \
  -display_option {Instances/StdCells/* false} -display_option {{Instances/StdCells/Clock tree/*} true} \
  [file normalize $out/clock-nets.png]
