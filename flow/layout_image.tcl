foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

# cells and signal wires, without the supply straps that would cover the strip
save_image -width $::env(WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Fill\ cell false} \
  $::env(IMAGE)
