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

The third attempt routed the edited ``5_1_grt.odb`` with 8 threads. Pin
access took 17 minutes, and the errors at banks 10 and 11 were gone. At
bank 8 the same eleven errors came back in the same boxes::

   [ERROR DRT-0255] Maze Route cannot find path of net macro_clk_1_1 in worker of routeBox ( 59850 0 ) ( 63840 3990 ).
   [ERROR DRT-0255] Maze Route cannot find path of net net31125 in worker of routeBox ( 59850 7980 ) ( 63840 11970 ).

Both earlier attempts stopped on such errors at the end of the first
iteration, so this one was stopped at 50% of it, after 37 minutes.

What was left there was read from the database. Between x = 59 and 63.5 um
at y = 40 to 44 um stand the two M5 straps at 62.16 and 62.35 um, their M5
to M6 vias, 15 M3 landing patches of the removed stacks (62.17 to 62.46
um), 15 tap cells and 6 ``BUFx16f``. The router's message for one pin::

   Failed to find a path between pin symbol_buffer.g_bank\[8\].sram.macro/wd_in[31] and source aps:
   ( 308 586 3 ) (Idx) / ( 59850 41964 ) (coords)
   extBBox (xDim, yDim, zDim) = (928, 1180, 10)

The search covered the whole extended box on every layer, so the pin
itself, 1.1 um east of the straps, has no way in at bank 8. Bank 1 stands
at the same x in the north row and has the same straps; the attempts never
reached the north row.

A count of the macros' west pins against the M4 track grid (tracks at
12 nm + 48k nm) then gave the cause that the straps only sharpen. The
north row (R0) has all 523 of its pins on tracks in every macro. The south
row is mirrored and flush with the core's south edge, and there every pin
of every macro lies half a pitch (24 nm) off the tracks: 0 of 523 on
tracks. Off-track pins need a jog to be reached, and where a strap or via
stack stands within a few microns the router found none.

The same CI run that followed showed the landing patches left unconnected
(PSM-0069 in the placed checks' grid check). The hook now removes them with
their vias, which leaves both nets connected on the global route database
(PSM-0040): 9,984 vias and patches in all.

Fourth attempt
--------------

The fourth attempt routed the global route database with the vias and
patches removed, 8 threads. At half its first iteration it had 22 DRT-0255
errors, eleven at bank 8 (x 59.85 um) and eleven at bank 10 (x 155.61 um),
and it was stopped there. Clearing the supply shapes beside the pins does
not make the off-track pins reachable.

Floorplan change
----------------

The floorplan now raises the south row by the fewest whole cell rows that
put its mirrored pins on the tracks (``ulsg::south_rows``; four rows,
1.08 um, 24 nm modulo the 48 nm pitch), keeps the strip below it free of
cells with a hard blockage, and takes the band for the pins and the macro
clock feed from the raised row. The floorplan check now fails a macro with
any signal pin off the M4 tracks. Run 007's synthesized netlist taken
through the floorplan, global placement and pin placement with these
scripts has all 523 west pins of every macro on the tracks, and the check
passes there (utilization 56.20%, aspect 1.126); on run 007's own placement
it fails with 523 pins off the tracks on each south macro. No pass has been
routed with it yet.
