# Join unit hold repair

source $::env(LAYOUT_HOOKS)

# Pad hold with the kit's hold buffers as well
# The platform's pattern *xp* bars the HBxp67 cells along with its weakest
# buffers. An HB4xp67 gives about twice the delay of a BUFx2 at FF in 1.4
# times its area, so hold repair alone may take them, and other repairs keep
# to the platform's cells.
# A hold buffer is not put where it leaves less than setup_margin of setup.
proc repair_hold {margin buffer_percent {setup_margin 0}} {
  global hold_cells
  set cells [get_lib_cells $hold_cells]
  unset_dont_use $cells
  repair_hold_to_margin $margin $buffer_percent $setup_margin
  set_dont_use $cells
}
