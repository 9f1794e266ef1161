# Power grid procs shared by the blocks

# Give the memories of the named masters M5 straps of their own. Their supply
# pins are horizontal M4 stripes, parallel to the M6 straps, so the straps of
# the core grid alone never reach them.
proc add_memory_grid {grid masters} {
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $masters \
    -halo {1.0 1.0 1.0 1.0}
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}
