Run 1: mac_quad placed
======================

The first full-size placement of the partition, from ``make place LEVEL=mac_quad`` at commit
b87065b (4 threads).

Synthesis mapped for delay at ss gave 33,449 cells and 212,045 um2 with 3,080 flops. The die is
1130.68 x 413.44 um (1,229 met4 pitches by 152 rows), so the four orientations of the partition keep
pins and rows on the track grid. After scan replacement the cells take 51% of the core, and 55.5%
after placement repair. Two chains of 1,540 flops are stitched by location.

::

  worst slack max 0.484
  tns max 0.000

The worst path starts at ``g_row[2].g_mac[0].u_mac.target_held[0]``, the accumulator select of one
MAC, which fans out to about 180 loads through four buffers (3.5 ns) before the 40-bit accumulate.
The path meets 12.0 ns with 0.48 ns to spare. Replicating the select per accumulator would recover
about 3 ns if the clock tree or routing takes the margin.

Not checked in this run: clock tree, routing, hold, the fast corner.
