010: detailed routing of the first full pass
============================================

Detailed routing (``do-5_2_route``) of run 007's ``5_1_grt.odb``, in the
clean checkout of run 007. Both attempts ran the stage outside the
Makefile's stamps, because the checkout had meanwhile taken constraint
commits that would have rebuilt it from the floorplan; none of them changes
the flow mode's constraints.

First and second attempt: DRT-0255
----------------------------------

Both stopped in the first optimization iteration, the first after 70
minutes with 8 threads and the second after 77 minutes with 7, with 42 GB
at their peak::

   Completing 60% with 21431 violations.
   [ERROR DRT-0255] Maze Route cannot find path of net symbol_buffer.g_bank\[8\].sram.read_data\[32\] in worker of routeBox ( 59850 79800 ) ( 63840 83790 ).
   Error: detail_route.tcl, 54 DRT-0255

The second attempt logged 34 such errors, every one in a 4 um column at
the west edge of a south-row macro: bank 8 (x 59.85 to 63.84 um), bank 10
(155.61) and bank 11 (203.49), on the macros' read and write data pins and
on the nets of cells beside them.

Diagnosis
---------

The macro's signal pins sit on M4 along its west edge, 24 nm squares, about
540 of them over 84 um. The channel straps on M5 have a 5.4 um pitch, so
where a pair of them falls near a macro edge their M2 to M5 via stacks, one
at each rail, fence the M4 tracks that the pins need. In the database::

   symbol_buffer.g_bank\[8\].sram.macro MX 63410 2160 96660 86160
      rd_out[32] M4 63410 81480 63434 81504
   VSS M5 62160 2137 62280 295943
   VDD M5 62352 2407 62472 295673

That pair stands 1.1 um west of bank 8's pins. For bank 10 it is 2.3 um and
for bank 11 2.6 um away; at the other banks it falls further off or inside
the macro.

Fix
---

``flow/ulsg/pdn_pins.tcl`` runs after the grid (``POST_PDN_TCL``) and
removes the M2 to M5 vias within 3.5 um of each macro's pin edge, over the
macro's height. The straps themselves stay, and the channel's rails keep
the via stacks of the channel's other straps. On the global route database
it removed 7,488 vias, and that edited database was routed again.

Third attempt
-------------

The third attempt routes the edited ``5_1_grt.odb`` with 8 threads. It
passed pin access and started its first iteration with no DRT-0255.
