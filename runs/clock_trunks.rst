.. ============================================================================
.. clock_trunks.rst : clock trunks held to Metal4 and Metal5 in routing
.. ============================================================================

==============================
Clock Trunk Layers and Spacing
==============================

The product's trunk rule asks that clock trunks, from the root down to the
nets that feed the leaf buffers, run on Metal4 and Metal5 only, at twice
the minimum spacing, outside 1.0 um of pin access. The rule check
(``scripts/check_rules.tcl``) failed both parts on the routed block, while
padding, reserved tracks and TopMetal2 passed. This run found the cause in
the routes and added the fix to the routing stage as
``flow/clock_trunks.tcl``. Every run started from a clock tree database and
used 4 threads, so placement and tree are the same before and after.

1 Failing shapes
================

The check's report of the finished block before the fix:

::

   trunk wire         171539.800 um, 160738.120 um on Metal4 and Metal5
   trunk_layers         1249  FAIL   clock trunk wire outside pin access off Metal4 and Metal5
   trunk_spacing          30  FAIL   clock trunk segments closer than twice the minimum spacing
   clknet_2_0__f_clk (clk level 3) Metal3 (574.740 302.720) (578.020 302.920)
   clknet_2_0__f_clk (clk level 3) Metal2 (577.820 302.720) (578.020 303.640)
   clknet_2_0__f_clk (clk level 3) Metal5 (251.825 620.650) (252.115 620.850) is 0.400 um
     from special VDD (249.215 620.660) (251.425 620.860), limit 0.420 um

2 Diagnosis
===========

The 1,249 shapes are 576 wire segments on Metal2 and Metal3 with their via
metal and patches. Of the segments, 545 start at or within 2 um of a pin of
the trunk net (446 at buffer and gate inputs, 130 at driver outputs) and
run for up to a gcell (7.2 um) before the wire climbs to Metal4. The other
31 lie away from pins. Many are Metal3 dips of about 4.4 um, such as three
on ``clknet_4_0_0_clk`` at steps of 50.4 um, the pitch of the grid's via
stacks under each supply's straps. The clock layer range of
``set_routing_layers`` binds only the global route: for their 3,168 pins
the trunk nets had 3,141 to 3,887 guides on each of Metal1, Metal2 and
Metal3, each a whole gcell, and the router used them.

The spacing markers are of three kinds, counted in the rerun of the routing
stage (37 markers). Thirteen trunk shapes stood 0.28 to 0.415 um from the
grid's via stacks and 2 stood 0.40 um from an SRAM, because the router
keeps the trunk rule from other wires but only the layer's own spacing from
supply shapes and macros. The other 22 stood 0.21 to 0.40 um from other
nets' wires, and 15 of them are segments that the router wrote as taper
where it could not keep the rule (1,518 um of taper in all, DRT-9922), near
pins and SRAM corners.

3 Fix
=====

``flow/clock_trunks.tcl`` finds the trunk nets by the rule that
``flow/cts.tcl`` gives them (``clock_trunk``) and has five steps, which the
routing stage calls as listed below.

========================  =======================  ==============================================
Step                      Called                   Action
========================  =======================  ==============================================
``limit_trunk_layers``    before global routing    ``set_net_routing -layers Metal4-Metal5`` on
                                                   every trunk net; the database keeps it, so
                                                   the final and ECO stages hold to it too
``add_trunk_stacks``      before detailed routing  Via1 to Via3 stacked on each pin of a trunk
                                                   net (the ``_s`` vias, whose landings meet the
                                                   minimum area), so the trunk leaves each pin
                                                   straight up
``keep_trunk_spacing``    before detailed routing  routing obstructions one spacing larger than
                                                   each via and pad of the grid's stacks on
                                                   Metal4 and Metal5, and than each SRAM on
                                                   Metal4
``repair_trunks``         after detailed routing   trunk nets with Metal2 or Metal3 wire or taper
                                                   beyond 1.0 um of a pin are routed again from
                                                   new stacks, first; once that stops gaining,
                                                   the wires around the faulty pieces are taken
                                                   up too, in rounds that are taken back unless
                                                   they gain
``remove_trunk_spacing``  after the repair         removes the obstructions
========================  =======================  ==============================================

The routing stage then reads as follows (``flow/route.tcl``, with the
unchanged global routing section between the two parts):

::

   source [file dirname [file normalize [info script]]]/setup.tcl
   load_stage cts

   # ---------------------------------------------------------------- clock trunks
   source $flow_dir/clock_trunks.tcl
   limit_trunk_layers

   ...

   # ---------------------------------------------------------------- detailed routing
   file mkdir $build_dir/route
   set route_args [list \
     -output_drc $build_dir/route/drc.rpt \
     -bottom_routing_layer [lindex [split $signal_layers -] 0] \
     -top_routing_layer [lindex [split $signal_layers -] 1]]
   add_trunk_stacks
   keep_trunk_spacing
   detailed_route {*}$route_args
   repair_trunks $route_args
   remove_trunk_spacing
   check_antennas -report_file $build_dir/route/antenna.rpt
   save_stage route

4 Results
=========

The fix was run on two clock tree databases: the one behind the report in
section 1 (die 2857.68 x 1428.84 um, routing stage only) and the one of the
frozen outline (die 2940.84 x 1470.42 um, routing, final and ECO stages,
with the corner extraction of the final stage). The rule counts before and
after are given below; the routing-stage rerun of the first database
without the fix gave 1,252 and 37 where the report had 1,249 and 30.

=================  ==========  =========  ==========  =========
Rule               First die   First die  Frozen die  Frozen die
                   before      after      before      after
=================  ==========  =========  ==========  =========
trunk_layers       1252        0          2400        0
trunk_spacing      37          0          14          0
padding            0           0          0           0
reserved_tracks    0           0          0           0
chip_layer         0           0          0           0
=================  ==========  =========  ==========  =========

On the frozen die the counts are the same at the routing, final and ECO
stages. Every route in these runs ended with no violation of the router's
own checker, and ``check_wiring`` found no fault in the fixed routing of
either die (it gave 16 on a copy in which one trunk net was cut back to its
stacks). On the routing without the fix, the stage's own count finds 269
trunk nets off the rule. On the frozen die, with 531 trunk nets, the repair
ran as follows: a second route of 5 nets left 3, a third gained nothing, a
wider round (24 other wires taken up) left 2, and three wider rounds after
it gained nothing and were taken back.

::

   trunks: 531 nets held to Metal4-Metal5
   trunks: stacks on 3104 of 3104 pins
   trunks: 93527 spacing obstructions
   trunks: 5 nets off the rule beyond pin access clknet_2_0__f_clk ...
   trunks: 3 nets off the rule beyond pin access clknet_2_0__f_clk ...
   trunks: 3 nets off the rule beyond pin access clknet_2_0__f_clk ...
   trunks: 24 other wires taken up, 7 trunk nets routed after
   trunks: 2 nets off the rule beyond pin access clknet_3_0__f_clk clknet_7_22__f_clk
   trunks: 51 other wires taken up, 4 trunk nets routed after
   trunks: no gain, taken back
   ...
   trunks: 2 nets off the rule beyond pin access left clknet_3_0__f_clk clknet_7_22__f_clk

The two nets left in that count have Metal4 taper that keeps the trunk
rule's spacing, which the check passes: the stage counts every taper beyond
pin access.

Timing did not get worse, as the table below shows (ns; the first die
extracted at the routing stage with nominal rules, the frozen die at the
final stage with the corner extraction; routing stage on 4 threads).

=====================  ==========  =========  ==========  =========
Figure                 First die   First die  Frozen die  Frozen die
                       before      after      before      after
=====================  ==========  =========  ==========  =========
Setup, slow corner     0.829       0.916      -0.113      1.013
Hold, fast corner      0.051       0.065      0.033       0.045
Routing stage, wall    52 s        55-79 s    66 s        105-126 s
=====================  ==========  =========  ==========  =========

The frozen die's ECO stage repaired the setup miss of the run without the
fix to +0.107 ns, and found nothing to repair with it. An ECO run forced to
repair hold to 0.15 ns on the fixed database (3,570 cells changed, 635
wires routed again) left both trunk rules at 0. The runtime varies with the
load of the machine; the repair takes 3 to 8 short routes, and the wider
rounds each take a copy of the design for their trial.

5 Steps tried
=============

The steps below were tried on the routing stage of the first die, each with
the per-net layer range but for the first row of the table.

================================================  ============  =============
Step                                              trunk_layers  trunk_spacing
================================================  ============  =============
Route stage as committed                          1252          37
Per-net layer range alone                         29            30
Trunks as ``-first_nets`` of the detailed route   29            30
The same with ``-no_timing``                      20            39
Trunks' lower-layer guides cut to the pin boxes   31            344
Pin stacks                                        0             24
Pin stacks, obstructions under trunk guides only  0             15
================================================  ============  =============

On the frozen die, obstructions under the trunk guides only left three
spacing markers, 0.40 to 0.41 um from the grid's stacks, so they now cover
every stack. Wider rounds that routed the nearby trunks together with the
faulty ones left one jog of 2.4 um at ``clkbuf_3_0__f_clk/A``, where
another trunk ran on Metal4 over the pin; routing those trunks after the
faulty ones cleared it. Three further tries made matters worse there: thin
obstructions beside each stack left over 300 trunk nets off the rule by the
stage's count, stacks drawn as special wiring left 2,461 pins with no
access (DRT-0073), and stacks drawn as FIXED wiring left 8 nets off the
rule.

6 Sign-off checks and what was not checked
==========================================

Sign-off's drc, routing and antenna checks were run on the fixed frozen
die after the ECO stage, with the GDS streamed as the flow streams it.
Routing (6 items) and antenna passed. The kit's deck (862 rules, extra
rules included) found no marker on metal or vias, and only 520 of NW.b1
(P-well width between N-wells), the same 520 that sign-off gives the
frozen layout without the fix.

Clock slew, timing at every corner and mode, IR drop and LVS were not run
with the fix. The make targets were not run either: the stages ran from
copies of the committed scripts with the lines of section 3. The repair
depends on the router's choices, so another placement can leave a net off
the rule; the stage prints what is left, and the rule check stays the
judge.
