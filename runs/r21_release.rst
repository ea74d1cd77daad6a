R21: release 1.3.2, metal revision 2 on the repaired base, at both grades
=========================================================================

Release 1.3.2 is metal revision 2, made by the same metal-only ECO stage as
releases 1.1 to 1.3.1, on the base of R20, and signed off as the 1.0 GHz and
the 900 MHz grade. This run is the ECO half of one ``make signoff
SIGNOFF_FLAGS=--record`` from a fresh clone of commit 0e6df59 with an empty
build folder, followed by ``signoff run signoff/lichen_dseq_1ghz.toml
--release`` and ``signoff run signoff/lichen_dseq.toml --release`` on the
same build, each with ``--out`` to a folder of its own. R20 is the base half
of the same run, and R22 the portrait derivative.

A first fresh-clone run, of commit 26302a8, was stopped in its first
sign-off pair: the landing checks, run beside it, had failed sign-off's
``exceptions`` check in both early runs, because a comment above the test
mode's case analysis had been cut to two words. Commit 0e6df59 restores a
reason of its own.

The change, re-targeted
-----------------------

The ECO stage stopped on the new base at its first master check:
``u_session_params._2341_``, the complement of the STATUS address decode in
release 1.3.1's base, is an ``AO32x1`` here. ``scripts/eco_match.py`` takes
each net that ``eco/revision2.tcl`` taps in the old synthesized netlist (of
commit 2e42bb7), tabulates its function over its cone's sources (flip-flop
outputs and ports, whose names do not change between syntheses) and lists
each net of the new netlist, under the same instance prefix, with the same
sources and the same function or its complement::

   match: u_tap._191_/Y (AND2x2_ASAP7_75t_R) over 4 sources: u_tap._191_/Y (AND2x2_ASAP7_75t_R), u_tap._192_/Y (INVx1_ASAP7_75t_L, complement)
   match: u_tap._192_/Y (INVx1_ASAP7_75t_L) over 4 sources: u_tap._191_/Y (AND2x2_ASAP7_75t_R, complement), u_tap._192_/Y (INVx1_ASAP7_75t_L)
   match: u_session_params._2341_/Y (INVx1_ASAP7_75t_L) over 8 sources: u_session_params._2157_/Y (AND3x1_ASAP7_75t_R, complement), u_session_params._2900_/Y (INVx1_ASAP7_75t_R)
   match: u_session_params._2761_/Y (OR2x2_ASAP7_75t_R) over 10 sources: u_session_params._2711_/Y (OR2x2_ASAP7_75t_R), u_session_params._2975_/Y (INVx1_ASAP7_75t_L, complement)

Each net had one match of its own polarity, so the script names
``_2900_`` and ``_2711_`` in place of ``_2341_`` and ``_2761_``; the two TAP
nets keep their names. The stage then used the same four spares as in R17
(one NOR2 moved to its neighbour ``spare_2_6_nor2_1``) and changed 13 nets::

   4 actions, 13 nets changed, 0 components changed
   eco report PASS

``make eco_stale`` (release 1.1's script stops at its first master check)
and ``make eco_refusal`` passed again.

Sign-off
--------

Both sign-off runs, side by side in ``make signoff`` (eight and six jobs),
ended in SIGNOFF PASS with 29 checks passed; antenna, rebuilt, levels,
faults and record had nothing to judge (``--record`` wrote the figures to
``runs/signoff.csv``). The bench ran 12 plusargs, ``+test=order`` among
them. Mutants of the revision 2 RTL stayed at release 1.0's two survivors
(``u_st1_hi.macro_ren`` stuck at 1, and ``r2t_new`` stuck at 1 in
``u_pipe0.n_st_we``), and ``frozen`` passed its 8 items in both runs with
nothing added, removed, moved or resized.

.. list-table:: Setup and hold slack, ps (sign-off, 5% OCV, 35 ps setup and 8 ps hold uncertainty)
   :header-rows: 1

   * - Mode
     - 1.0 GHz setup SS, TT, FF
     - 900 MHz setup SS, TT, FF
     - hold SS, TT, FF (both grades)
     - R17 hold SS, TT, FF
   * - ``func``, ``tap``
     - +50.8, +146.1, +196.7
     - +161.8, +257.1, +307.7
     - +42.7, +27.5, +15.7
     - +45.3, +27.9, +13.9
   * - ``mbist``
     - +56.6, +164.5, +212.4
     - +167.6, +275.5, +323.4
     - +42.7, +27.5, +15.7
     - +45.3, +27.6, +14.7
   * - ``shift``
     - +680.3, +756.6, +802.2
     - the same
     - +42.7, +27.5, +15.7
     - +45.3, +27.9, +15.0
   * - ``capture``
     - +743.2, +816.4, +857.2
     - the same
     - +42.7, +27.5, +15.7
     - +45.3, +27.9, +13.9

The worst setup path at SS in ``func`` and ``tap`` is ``cpl_ready`` to
``u_status_seq.spare_count[0]`` (+50.8 ps at 1.0 GHz), a port path within
its 610 ps budget; in ``mbist`` a macro read into ``u_pipe0.e3_free``
(+56.6 ps). The worst hold path at FF is ``ring_in_data[24]`` to
``u_ring_node.access_data[24]`` in every mode (+15.7 ps), an input at its
minimum delay of 0, 2.0 ps above the plan's +13.7 ps.

Release bars
------------

``signoff run signoff/lichen_dseq_1ghz.toml --release`` on the same build
gave SIGNOFF PASS with 30 checks, the record check among them (23 figures
within 2% of ``runs/signoff.csv``). The 900 MHz grade's release run was
started after it with three jobs, beside the derivative's sign-off pair, and
had passed 24 checks with none failed when this record was written; its
verdict is open. DRC beyond the sign-off sample (50 of 247 windows, clean in
all four runs) was not run for this layout.
