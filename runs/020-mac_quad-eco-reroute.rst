Run 29: the ECO stage on the routed partition, and why it routed everything again
=================================================================================

Run 29 is the main build's ECO stage on run 27's routed database (9 router violations, one
antenna net), at 8 threads, with the scripts of this record's commit; the database itself came
from a328b32's detailed route. It ran three times, each time after a fix that the one before
called for, and was then stopped. What it decided went into the global-route and detailed-route
stages, and run 30 builds the partition again from its clock tree with them.

The full route of session 5's ECO
---------------------------------

The ECO of run 27 (a8c1d92) destroyed the wires of 575 nets, and its detailed route then began
as a full route of the partition::

  [INFO DRT-0157] Number of guides:     225038
  [INFO DRT-0184] Done with 108206 vertical wires in 4 frboxes and 67765 horizontal wires in 1 frboxes.
  [INFO DRT-0199]   Number of violations = 108668.

The router reads every net's guides from the database, and a net that has guides is routed again,
over the wires that it already has; the shorts between the new and the old wires made the 108,668
violations (the partition's own first route began with 30,711). ``global_route -end_incremental``
writes guides for every net. The same held for the three antenna rounds of run 27's detailed route,
which began with 10,983, 2,687 and 489 violations and took most of its 3 h 42 min.

A probe on run 27's routed database destroyed the wires of 25 nets and cleared the guides of all
other signal nets (``dbNet::clearGuides``): the router read 130 guides, assigned 97 wires, and
three iterations took 35 s (35 violations to 21). ``flow/reroute.tcl`` now does this for the ECO
and for the antenna rounds of the detailed route: it finds the nets whose pins changed or moved
since a snapshot, destroys their wires, keeps the guides of those nets only and sets the others'
aside, and stops if a net to be routed has no guides or if a net is left without wires.

Parasitics at the sign-off's corners
------------------------------------

The ECO had read the SPEF of the detailed-route stage, extracted with the platform's nominal
rules. On those parasitics run 27 had -0.030 ns at ss before repair, where the sign-off read
-0.419 ns (run 28). The sign-off extracts each corner with the kit's OpenRCX rules for it (maximum
at ss, minimum at ff) and the PDK's cut resistances. ``extract_corner`` does the same; on the
same database its SPEF gives net ``_03905_`` 0.092014 pF at ss and 0.0719584 pF at ff, the
sign-off's figures to the last digit. The finish stage now writes one SPEF a corner for the
reports, the views and flat timing.

Extraction changes the wires in memory, and the first ECO with it in the same session stopped in
the detailed route::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(290.03, 0.34) end=(290.49, 1.02), layer met2 on net res_data[3]

so it runs in a session of its own before the ECO (``flow/extract.tcl``).

The ECO on these parasitics
---------------------------

============================================ ============================
step                                         figure
============================================ ============================
slew and capacitance misses (nets)           156 and 24
repair_design                                144 resized, 18 buffers
setup before repair_timing                   -0.049 ns, 1 endpoint
setup after repair_timing (1 resize)         +0.445 ns
hold                                         no violations
cells spread around the 9 violations         72
nets routed again                            699, guides cleared on 25,240
============================================ ============================

The detailed route of the 699 nets went from 2,289 violations to 69 in eight iterations and
stayed there. The 69 lay all over the partition, around resized cells and new buffers (in 20 um
bins: 10, 9, 9, 6 and fewer), not at the 9 old ones. Every net that they named was among those
being routed, so the wires that stood fixed around them, named in none, hid the pins. With the
553 fixed nets that have a guide within 1 um of a violation taken in as well (a scratch procedure,
``reroute_widen``, since removed), the next route went from 2,309 to 106 violations in ten
iterations and was stopped there.

What this decided
-----------------

- The detailed-route stage's antenna rounds and the ECO route only the nets that changed. (For the
  antenna rounds this was taken back after run 30, whose rounds left 674 nets without wires; see
  the record of run 30.) Taking
  the fixed nets at the remaining violations into a further route made things worse here and in
  run 30's antenna rounds (3 violations became 9, then about 1,200 at the start of the next
  route), so that was removed.
- An ECO of about 160 cell changes spread over the whole partition costs this dense a layout more
  routing than it repairs. The slew and setup that it found are moved into the global-route stage:
  slew and capacitance repair with a 20% margin, setup repair with a 0.5 ns margin (the gap between
  run 27's global-route estimate and the sign-off, less what the slew repair gave back), and the
  slew repair again after the setup repair and after the antenna diodes.
- The global-route stage repairs setup and hold in turn, each followed by its incremental route
  with ``-allow_congestion``, and routes again after its antenna repair, whose jumpers left the top
  without routes (EST-0005, run 26).
