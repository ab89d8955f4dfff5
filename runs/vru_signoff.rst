Top-level sign-off
==================

``signoff run signoff/vru.toml --record`` ran whole on the top routed from commit ``94ac53d`` (``make top-layout``), on the routed slice's views and GDS, after the slice's own run gave SIGNOFF PASS.
It gave SIGNOFF FAIL, with 21 checks passed, and every miss now stands in ``signoff/pending``::

  FAIL  structure    6 of 7 items passed
        fail unread_input: 61 unread inputs not listed under [[allow]] what = "unread_input": p2_req[31], p2_req[32], ...
  FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.00096 ns (at least 0), sur_ready to u_spine.u_sur_buffer.read_pointer[3]$_DFFE_PP_/D; 1 of 19884 endpoints miss
  ERROR power        0 of 1 items passed
        error run: power.macro_mw: fakeregfile_32x46 must be a macro of the layout, with a power above zero
  FAIL  equiv        5 of 6 items passed
        fail macros: 64 of 3296 macro inputs differ from the synthesised netlist: g_slice[7].u_slice/scan_in[0], ...
  FAIL  drc          3 of 4 items passed
        fail rule/M4.W.3: 6063 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (507.01, 8.11) in vru, ...
  PASS  lvs          7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  clocks       10 of 10 items passed
  PASS  levels       1 of 1 items passed
  OPEN  goals        2 of 3 items passed
        fail bench_depth_pixels_per_clock_interleaved: 59.93 (at least 60.8)

The unread inputs are the reserved bits of the link packet and of the pass-two request, which the interface ignores; they are now listed with that reason, and ``--only structure`` passed on the same layout afterwards.
The power and IR-drop checks did not run: the locked power table gives the tile-buffer and list macros a power at the top, where they are not macros of the layout but lie inside the slices.
The equivalence checks compare the slices' scan inputs, which the top's chains rewire after placement.
The setup miss is one endpoint at SS on the unregistered ``sur_ready`` path, which the flow's own extraction had at +0.12 ps.
The drc markers lie in the top cell and their cause has not been traced.
Not run: flat timing across both levels, and the scan shift simulation.
