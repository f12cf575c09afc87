Global route overflow
=====================

The first global route used the layer adjustments that are usual for this kit at size, 0.65 on Metal2,
0.5 on Metal3 and 0.15 above. It finished with overflow against the adjusted capacity, though the real
tracks had room::

  [INFO GRT-9010] 133 gcell edges exceed the adjusted capacity by 150 tracks; all have free tracks.

The congestion report put every one of them on horizontal edges, in the seed channel below the north
row of SRAMs and in the densest part of the chain slices, so the horizontal layers (Metal3 and Metal5)
were short while the vertical ones had room. We gave Metal3 back a share of its tracks and then took a
little from the Metal2 reservation. Each setting was judged at global route.

==========================  ================  ======================
Adjustments M2/M3/M4/M5     Edges over        Direction
==========================  ================  ======================
0.65 / 0.5 / 0.15 / 0.15    133 (150 tracks)  horizontal
0.65 / 0.35 / 0.15 / 0.15   19 (20 tracks)    vertical
0.55 / 0.35 / 0.15 / 0.15   8 (9 tracks)      vertical
==========================  ================  ======================

Five of the last eight edges lie under the TopMetal1 stripes (x = 760, 880 and 1,120 um), where the
grid's via stacks from Metal1 to TopMetal1 close Metal2 to Metal4 at every rail. These are a property
of the power grid, not of the router's settings, so we stopped there. Every edge over its adjusted
capacity still had free tracks, and detailed routing finished with no violation. With the RTL of the later
run the count rose to 57 edges (58 tracks), all horizontal and all in the seed channel, again with free
tracks on every edge. The grid's via stacks and the channel's cell density are the causes to work on, in
the power grid and floorplan stages.
