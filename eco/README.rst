Release 1.4 ECO
===============

Release 1.4 is a metal-only ECO of release 1.3, whose RTL in ``rtl/`` and scripts stay frozen, so that make rebuilds its database from them. The ECO's changes are the patches here, unified diffs for ``patch -p1`` from the top of the repository. ``01-cfg-unit-reset-marks.patch`` resets ``out_first`` and ``out_last`` of ``fdb_cfg_unit`` to 1, the value that the IDLE state loads, together with the state, so that ``cfg_out_first`` and ``cfg_out_last`` are known from the third edge of reset, as the valids are; they move into a block of their own with the reset, and ``out_data`` stays without one. ``02-reset-xsim-tb-marks.patch`` makes the four-state reset simulation check ``cfg_out_first`` and ``cfg_out_last`` from the third edge of reset too, where today it notes them while ``rst_n`` is low and checks them from the first cycle after it rises.

``make eco-patch`` copies ``rtl/`` and ``tests/`` into ``build/eco/`` and applies the patches in name order; it fails, and removes the copy, when a patch does not apply exactly (a rejected hunk, fuzz or an offset). ``make eco-reset-xsim`` runs the patched testbench on the frozen RTL, which must fail on the unknown ``cfg_out_first`` and ``cfg_out_last`` alone, and on the patched copy, which must pass. ``make eco-lint`` lints the patched copy. ``make ci`` runs all three.
