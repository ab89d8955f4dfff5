# the layout tool's own repair options for the slice-mask ECO on the routed top

# setup by sizes and buffers alone, with no cell moved and no logic rebuilt
proc vru_mask_eco_repair_setup {setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_remap -skip_buffer_removal \
    -skip_cell_moves -skip_placing_again -skip_last_gasp -skip_vt_swap -skip_size_down
}

# hold by hold buffers, keeping the setup margin, with no cell moved
proc vru_mask_eco_repair_hold {hold_margin setup_margin} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -skip_cell_moves -skip_placing_again
}
