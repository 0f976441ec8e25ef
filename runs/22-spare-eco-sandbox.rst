Spare-cell ECO on a copy of release 1.2
=======================================

The metal-only change for STATUS.IDLE (``make idle-eco``) was developed before the spare-cell base
existed. Its start was the final database of release 1.2 (run r23) with six spare groups added by a
scratch script: each group holds two ``INVx2``, two ``NAND2x1``, two ``NOR2x1``, an ``AOI21x1``, an
``OAI21x1``, an ``AO22x1``, an ``XOR2x1``, a ``BUFx2``, a ``BUFx4``, an ``SDFHx1`` on a ``clk`` leaf and
a ``TIELOx1`` tying every input, and two groups hold a second ``SDFHx1`` on ``pclk``, 86 cells in all.
The script took out the fill, legalized the spares alone (at most 2.6 um of displacement), filled again
and routed the tie and clock nets. The spare flops were not stitched into the chains, and the groups
stand 40 to 65 um apart, against bins of 16.2 um in the base of release 1.3. Every run used 4 threads.

Detailed routing in the session of the change
---------------------------------------------

The copy was routed as the stock ECO round does it: ``global_route -start_incremental``, the edits,
``odb::dbWire_destroy`` on each changed net, ``-end_incremental`` and ``detailed_route``. The router
took 14.5 minutes for pin access of all 80,892 instances, assigned tracks to every net of the block
and ran its first iteration over the whole die::

   [INFO DRT-0184] Done with 328149 vertical wires in 10 frboxes and 242622 horizontal wires in 7 frboxes.
   [INFO DRT-0199]   Number of violations = 124.      (iteration 0, 15 minutes)
   [INFO DRT-0199]   Number of violations = 0.        (iteration 3, 50 minutes in all)

A comparison of every net's wire data before and after showed 33 nets outside the change with other
wires, among them the clock net ``clknet_1_0__leaf_u_lane_even.stage1_clk_clone12``. The detailed
router therefore does move neighbours and clock wires in such a session, and the change is routed
another way.

Held wires
----------

``flow/idle_eco.tcl`` applies the change to the database, takes off the changed nets' wires and
writes the patched design as DEF. ``flow/spare_route.tcl`` reads that DEF in a session of its own,
turns every other net into a special net whose wire shapes become special wires, and routes the
changed nets around them. The stage then rebuilds only those nets' wires from the routed DEF with the
database's wire encoder, so every other net keeps its wire data exactly. The rebuild was checked on
507 nets of the release database (a clock net among them): taken off and rebuilt from its own DEF,
each had the same wire data as before.

The first route of the change (41 nets) ended with two shorts that the router could not remove in 64
iterations (50 minutes)::

   violation type: Short
       srcs: net:_038500_ net:idle_expect_first
       bbox = (99.6480, 146.2760) - (99.6660, 146.3820) on Layer M3
   violation type: Short
       srcs: net:_034296_ net:idle_drained
       bbox = (204.8660, 150.1920) - (204.9170, 150.2100) on Layer M2

Both lie on the output pin of a spare gate, which no net reached in the base, under a neighbour's
wire. The stage now stops each route after 20 iterations and routes again with the held neighbours
that the violations name. Run on the copy with the change that ``eco/idle_change.tcl`` describes::

   idle: 16 spare gates, 1 moved pins
   idle: 41 nets changed their pins
   idle: attempt 0, eco: 2 held neighbours in violations: _034296_ _038500_       (983 s)
   idle: attempt 1, [INFO DRT-0199]   Number of violations = 0.                     (613 s)
   idle: 41 nets with changed pins and 2 neighbours routed again, no other wire changed

The stage took 36 minutes. Wire of the 43 rerouted nets, in um (vias as counts):

=====  ======  ======  =======
layer  before  after   change
=====  ======  ======  =======
M2     62.0    417.0   +355.0
M3     93.4    591.3   +497.8
M4     64.7    630.0   +565.3
M5     0.2     76.5    +76.3
M6     0.0     408.2   +408.2
M7     0.0     2.9     +2.9
vias   585     2314    +1729
=====  ======  ======  =======

Timing
------

Setup and hold with case analysis as sign-off applies it, on the extracted wires:

====================  ===========  ===========
func                  before (ps)  after (ps)
====================  ===========  ===========
setup WNS, SS         +8.0         -50.9
setup TNS, SS         0.0          -5364.9
hold WNS, SS          +11.3        +11.3
setup WNS, FF         +290.5       +290.5
hold WNS, FF          +6.3         +6.3
====================  ===========  ===========

In shift mode the change ends at +183.0 ps of setup and +11.3 ps of hold at SS, and +572.6 and +7.5 ps
at FF. The new path into ``reg_rdata[2]`` meets setup by 45.4 ps at SS and hold by 119.1 ps at FF.
The setup miss is on the key-load data path::

   kl_busy$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)   4   27.76   186.76     (fanout, fF, ps)
   ...
   kl_data[4]$_DFFE_PP_/D                                              -50.87 slack

The ``NAND2x1`` that takes ``kl_busy``'s QN stood 109.5 um from its pins on the copy, so the register
drives 27.8 fF. With groups 16 um apart such a branch is a few um long. A change that joins a register
on a tight path should take it through a spare buffer next to the register.

Sign-off
--------

``signoff run signoff/idetx-idle.toml --only frozen,timing -j 4`` on the copy's result, with the
netlist of the patched RTL:

   PASS  frozen       11 of 11 items passed
   FAIL  electrical   slew/func/SS: 13 pins over; worst spare_2_nor21/B 0.4594 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.050871 ns, kl_busy$_SDFFE_PN0P_/QN to kl_data[4]$_DFFE_PP_/D

The slew misses are the long new nets of the copy. The stage's hash check was seen failing once:
with the hashes of release 1.2 in ``eco/base_hashes.txt``, the copy differed from the route stage on
and the stage stopped before any change::

   route differ c92ed03fc75383a0 4476bc6b7a473bb1
   stage_hashes: first difference at route
   idle: the base is not the released one, so the change would not fit its masks

Not run: the stage on a base with the spares of ``flow/spares.tcl``, the bench, gate simulation,
equivalence and the decks on the changed layout.
