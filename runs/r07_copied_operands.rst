Run r07: full pass with copied operand registers
================================================

The RTL of 15faba6, which holds every datapath register outside the engine
to 24 sinks, was taken through the flow with ``make final NUM_CORES=8``
(flow of 03aaf3e, pins of 509f7a3). It stopped in detailed routing.

Placement
---------

Placement repair ended far from the period::

    [INFO RSZ-0094] Found 1342 endpoints with setup violations.
    worst slack max -215.5
    tns max -67418.2

Every one of the worst repair steps was on ``u_selector/u_normal/q[110]``.
The selector now took the gain correction as four constant products, one
for each copy of the column, and synthesis summed them one after another:
33 logic levels from ``u_chosen`` to ``u_normal``, all of them SLVT already,
1,038.6 ps of arrival against 822.1 ps required. The same RTL with the
single-copy selector of d7cba91 placed at WNS -1.9 ps and TNS -2.3 ps in a
separate build, so the selector went back to that form (fa27e43) and its
registers over 24 sinks are open again.

Clock tree
----------

The bank clock gates sat on register-tree leaves as ICGx4, and the cfg_clk
balance ran as planned::

    cfg_clk balance after 0 buffers: core_clk mean minus cfg_clk mean 232.1 ps
    cfg_clk balance after 9 buffers: core_clk mean minus cfg_clk mean 18.5 ps
    cfg_clk balance after 10 buffers: core_clk mean minus cfg_clk mean -5.6 ps

Hold repair then needed 3,714 buffers, against 7,831 in r05. Setup stayed
at -243.8 ps, which is the selector path above.

Routing
-------

Global routing finished without overflow (M2 34%, M3 32%, 549,034 um).
Detailed routing stopped in its first iteration at 25 GB::

    [ERROR DRT-0255] Maze Route cannot find path of net axi_rdata[31] in worker of routeBox ( 127680 0 ) ( 131670 3990 ).

The pins had moved clear of the strap columns, but ten bottom-edge pins
still had no way out, and every one of them was on M7. M7 is the top
routing layer, so a pin there cannot leave by a layer above it. Pins on the
horizontal edges now alternate M5 and M3 (8cfc315).

=============================  ==============  ==============
figure                         r05             r07
=============================  ==============  ==============
synthesized cells              122,665         85,661
setup WNS after the tree (ps)  -133.6          -243.8
hold WNS after repair (ps)     +10.0           +7.9
hold buffers                   7,831           3,714
cfg_clk to core_clk gap (ps)   -216.3          -5.6 (balanced)
global route overflow          0               0
wire length (um)               715,466         549,034
detailed routing               DRT-0255        DRT-0255
=============================  ==============  ==============

Not run: detailed routing to the end, the ECO stage, fill, GDS and sign-off.
