Top route from the tree: detours around the die
===============================================

The first whole build after release 1.0 was ``make signoff`` from an empty build folder in a clean clone of commit 1eda776, at 8 threads. It built the slice from its clock-routing stage and the top from its tree, as that commit's Makefile did. The slice passed its whole sign-off with ``--record`` (28 checks, setup +63.4 ps, hold +8.0 ps, 31.4 mW). The top's route stage gave setup -1,491.2 ps at SS after extraction, and the ECO stage stopped on GRT-0703. Since then the top routes from its clock-routing stage by default (``runs/clock_layers_top.rst``), which does not show the fault, and this route is no longer the build's.

From the route stage's ``route.rpt``::

    repaired       SS  setup WNS     1.4 TNS       0.0  hold WNS     0.4 TNS       0.0 ps
    detailed route: 1 violations
    detailed route SS  setup WNS -1491.2 TNS  -27499.7  hold WNS  -207.5 TNS -107129.5 ps
    detailed route FF  setup WNS -1181.3 TNS  -11624.9  hold WNS  -180.5 TNS -115187.7 ps

The worst path crosses ``place5449/Y`` to ``place5448/A``, two placement buffers 97 um apart in the spine, with 2,173.7 ps on the net.

Cause
-----

The net's wire is 960 um long on M2 and M3. It leaves the spine down the channel between slices 0 and 1, runs along the die's south edge, up the west edge, along the north edge and down the channel between slices 5 and 6 back into the spine. Its guides in ``route.odb`` take the same way, so the global router sent it round, and the detailed router followed. We counted nets whose routed length exceeds twice their pin box plus 50 um: 94 on this route, up to 960 um, against 7 on the release build's route, up to 341 um.

The route stage was run again by hand from the same ``cts.odb`` at 4 threads, stopped after the repair at global route, with the guides counted after each global route (guide length against twice the pin box plus 100 um)::

    GUIDECHECK first global route: 100 nets with guides over twice the pin box plus 100 um
    GUIDECHECK   net5026 426 122
    GUIDECHECK after repair: 200 nets with guides over twice the pin box plus 100 um
    GUIDECHECK   {slice_out_row\[60\]} 1045 91
    GUIDECHECK   net5449 1039 97

The detours come from the incremental global route after the repair. From the tree, the route stage legalizes the whole placement again after the repair, which moves many cells, and every net of a moved cell is routed again in the incremental mode. The spine was full after the first global route, which needed 17 extra rounds to end without overflow, and the incremental mode does not rip up other nets, so the nets routed last found room only round the die. The stage reports its timing after the repair from the resizer's estimates and not from these guides, so the report did not show them. A full global route of the repaired placement, run by hand in a session of its own, found no such detour (122 nets over the same mark, the worst 560 um for a pin box of 101 um, 581,890 um in all).

From the clock-routing stage only the new cells are legalized, and the build of commit 516c551 routed with 2 such nets (up to 135 um) and no router violation.

What failed or is open
----------------------

- The top's route from the tree is not fixed. A full global route after the repair, in place of the incremental one, is the proposed fix. It was judged at global route only, and no detailed route, ECO or sign-off has been run on it.
- The figure in ``route.rpt`` labelled ``repaired`` does not re-estimate the parasitics from the guides of the incremental route, so it cannot show this fault.
- The ECO stage's GRT-0703 stop was not traced further.
