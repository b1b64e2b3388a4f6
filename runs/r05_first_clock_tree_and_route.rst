Run r05: first clock tree and routing attempt
=============================================

The placement of r04 (RTL of 35a4458, 173-step outline) was taken on through
the clock tree, global routing and detailed routing with the stages added in
3249f09 (``make final NUM_CORES=8``). Detailed routing stopped, so this run
has no GDS and no sign-off verdict. Three things were learnt from it.

Clock tree
----------

The first tree came out at a setup WNS of -65.4 ns. Reading the constraints
again after the tree had left ``scan_en`` free, but its net of 10,272 loads
had never been buffered, since it was a constant until then::

    10272 12529.1 101997.9 49291.6 50969.2 ^ scan_en (in)
                                        -65417.6   slack (VIOLATED)

The hook now runs ``repair_design`` on it (1,004 buffers) and sets setup from
``scan_en`` false for the flow session only, because the enable changes only
in shift mode, which sign-off times at 5 ns. A second attempt spent 20
minutes of setup repair on one engine endpoint without gain, so setup repair
after the tree is now bounded (``NATROLITE_SETUP_MOVES``).

The builder put the clock gates on a tree of their own, so each bank clock
arrived about 200 ps before the registers. The bank gates are moved onto the
nearest leaf of the register tree. With an ICGx1 driving the macro pin they
then arrived 172 to 198 ps late, and they are now sized to ICGx4 (03aaf3e).
The cfg_clk tree was 216 ps shorter than the core_clk register tree at SS,
although the two clocks are timed together. That cost 7,831 hold buffers.
The cfg_clk root now gets buffers until the means agree, and on this tree
nine BUFx4 brought the gap to 3.0 ps (da415bb).

``scripts/report_clock_tree.tcl`` on the tree of this run::

    clock      corner   sinks       min       max      mean      skew
    core_clk   slow     10078     387.8     419.0     403.3      31.1
    core_clk   fast     10078     226.9     257.5     242.0      30.5
    cfg_clk    slow       185     182.3     192.8     187.0      10.5
    cfg_clk    fast       185     100.7     110.3     105.8       9.6
    FAIL report_clock_tree: the clock means differ by -216.3 ps at slow

Routing
-------

Global routing finished without overflow (M2 46%, M3 40%, 715,466 um of
wire). Detailed routing stopped in its first iteration at 30 GB::

    [ERROR DRT-0255] Maze Route cannot find path of net axi_rdata[15] in worker of routeBox ( 111720 0 ) ( 115710 3990 ).

Seventeen AXI and scan pins on the bottom edge sat under an M9 strap column,
whose via stack down to the M2 rail of every row blocks the pin's vertical
track. Pins on horizontal edges are now spread over the stretches between
the columns (509f7a3).

=============================  ==============  ==============
figure                         after the tree  before the tree
=============================  ==============  ==============
setup WNS at SS (ps)           -133.6          -119.7
setup TNS at SS (ns)           -45.5           -33.4
hold WNS (ps)                  +10.0           -188.6 (before repair)
hold buffers                   7,831
global route overflow          0
=============================  ==============  ==============

Not run: detailed routing to the end, the ECO stage, fill, GDS and sign-off.
