Release 1.4 ECO
===============

Release 1.4 is a metal-only ECO of release 1.3, whose RTL in ``rtl/`` and scripts stay frozen, so that make rebuilds its database from them. The ECO's changes are the patches here, unified diffs for ``patch -p1`` from the top of the repository. ``01-cfg-unit-reset-marks.patch`` resets ``out_first`` and ``out_last`` of ``fdb_cfg_unit`` to 1, the value that the IDLE state loads, together with the state, so that ``cfg_out_first`` and ``cfg_out_last`` are known from the third edge of reset, as the valids are; they move into a block of their own with the reset, and ``out_data`` stays without one. ``02-reset-xsim-tb-marks.patch`` makes the four-state reset simulation check ``cfg_out_first`` and ``cfg_out_last`` from the third edge of reset too, where today it notes them while ``rst_n`` is low and checks them from the first cycle after it rises.

``make eco-patch`` copies ``rtl/`` and ``tests/`` into ``build/eco/`` and applies the patches in name order; it fails, and removes the copy, when a patch does not apply exactly (a rejected hunk, fuzz or an offset). ``make eco-reset-xsim`` runs the patched testbench on the frozen RTL, which must fail on the unknown ``cfg_out_first`` and ``cfg_out_last`` alone, and on the patched copy, which must pass. ``make eco-lint`` lints the patched copy. ``make ci`` runs all three.

``make eco-synth`` synthesises the patched copy of the top exactly as the top's own synthesis does, with the same settings and slice views, in its own ORFS folder ``build/eco/orfs``, and copies the netlist to ``build/eco/synth/fdb_top.v``. The copy and the synthesis are redone only when the content of their inputs changes. ``build/eco/design.json`` is generated from ``design.json`` with every RTL file taken from the patched copy, and the bench files as they are.

The ECO has its own sign-off configuration, ``signoff/fdb_top_eco.toml``. It includes the top's locked limits, its bump feed points and the settings that it shares with the top's own configuration (``signoff/fdb_top_common.toml``), and judges the ECO's database in ``build/fdb_top/eco/`` against release 1.3's final top, which its frozen table names. The database is chosen by the variable ``eco_stage``: ``fdb_top`` (the routed ECO) by default, and ``edited`` for the rewired database before its route. ``make eco-equiv`` runs the equivalence on ``build/fdb_top/eco/edited.odb`` against the patched synthesis and fails when any point is not proved. With release 1.3's unedited top in place of the rewired database, it must fail on the next states of ``u_cfg_unit.cfg_out_first`` and ``u_cfg_unit.cfg_out_last`` alone.
