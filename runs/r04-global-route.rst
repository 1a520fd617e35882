Run 4: global routing through the buffer wall
=============================================

With the stock adjustment of 0.2 replaced by 0.45, 0.35, 0.15 and 0.1 on
met1 to met4, the global router ended with overflow::

    met1            591429        227946           38.54%             6 /  0 / 1108
    met3            544284        244484           44.92%             2 /  0 / 457
    Total          2190255        862102           39.36%             8 /  4 / 1792

The congestion report put most of it in one horizontal band at y = 990 to
1,030 um, from the west face of the wall to about x = 2,500 um, with smaller
spots in the densest FIR and NLMS logic. The band is the gap between the two
channels' blocks of SRAMs, 45 um high, which the outline leaves once four
417 um rows and two 150 um inner channels are stacked in a 2,011 um core.
The macros block met1 to met3, and met2 and met4 run vertically, so
every wire from the west band to the east strip crosses the wall on met1 or
met3 in the two inner channels or in this gap.

We took the adjustments down to 0.3, 0.25, 0.1 and 0.05, which cleared the
logic (581 tracks left, all in the gap), and then removed the met1 and met3
cut inside the gap and 30 um in front of its mouths
(``set_global_routing_region_adjustment``). The cut models pin access among
cells, and the gap holds none. The map below each change was drawn from the
router's guides by ``scripts/congestion_map.py`` (``runs/congestion.png``
for the routed layout; overflow in magenta).

======================================== ========= ===========
Change                                   overflow  setup WNS at
                                         (tracks)  global route
======================================== ========= ===========
0.45 / 0.35 / 0.15 / 0.1                 1,792     +0.13 ns
0.3 / 0.25 / 0.1 / 0.05                  581       -0.25 ns
no cut in the gap                        61        +0.15 ns
no cut in the gap and its mouths         29        +0.23 ns
same, tap store registers at their pins  191       +0.34 ns
======================================== ========= ===========

The slack at global route moved with each resynthesis of the changing RTL as
much as with these settings (the -0.25 ns run was a reset recovery path from
``u_core_reset.held`` to 14,000 registers). The last row is the routed
layout: its remaining overflow sits at the west mouth of the gap (capacity
2 tracks, use up to 6 on one edge) and in single tracks in the west logic,
and detailed routing finished with no violation. We started detailed routing
with that overflow, against our own rule of none, because the router cleared
29 such tracks at once and the time for a sign-off run was short. The floorplan
could widen the gap at the cost of the inner channels (130 um each would
give 85 um), which is for the floorplan to decide.
