busplan
=======

busplan plans the top level of a partitioned ASAP7 design once its floorplan is fixed. For every
long link between partitions it chooses a corridor around partitions, macros, halos and
blockages, and the number and position of pipeline stages and repeaters. Every bit of a bus gets
the same stage count and an even number of inversions. The root's shared configuration bus is
rebuilt as a staged tree of bounded degree, and the synchronized core reset is broadcast with one
stage count on every branch. busplan checks each credit loop against the receive buffer and
names the links that need a deeper buffer or a moved partition.

busplan only reads files and writes into its output folder. The design changes only when the
replay script it writes is run in OpenROAD, and that script refuses any database other than the
one the plan was made for.

Internal units are ps, fF, kOhm and um. Coordinates in every output are DEF database units (dbu).

Commands
--------

busplan plan
~~~~~~~~~~~~

::

    busplan plan --lef FILE... --def FILE --lib-slow FILE... --lib-fast FILE...
                 --sdc MODE=FILE... --partition-sdc MASTER=FILE... --rc FILE --rules FILE
                 --bus FILE [--previous FILE] [options] --out DIR

Every option that takes a file may be given more than once where the table says so. Options
that take a list also accept one value per use (``--lef a.lef --lef b.lef``).

============================  ========  ====================================================
option                        default   meaning
============================  ========  ====================================================
``--lef FILE``                required  technology LEF first, then cell LEFs and partition
                                        abstract LEFs; repeatable
``--def FILE``                required  floorplanned top-level DEF
``--lib-slow FILE``           required  Liberty of the slow corner, plain or gzipped;
                                        repeatable; the partitions' Liberty
                                        abstracts may be among them
``--lib-fast FILE``           required  Liberty of the fast corner; repeatable
``--sdc MODE=FILE``           required  top-level SDC of one mode (``func``, ``test``);
                                        repeatable, one per mode
``--partition-sdc M=FILE``    required  SDC of partition master ``M`` with its port budgets;
                                        one per master that a bus touches
``--rc FILE``                 required  platform layer RC file (``set_layer_rc`` lines)
``--rules FILE``              required  OpenRCX extraction rules
``--bus FILE``                required  bus file
``--previous FILE``           none      earlier plan.json to reuse
``--out DIR``                 required  output folder
``--degree N``                4         largest degree of a root tree node
``--skew PS``                 20        skew allowance between any two sinks of the
                                        top-level clock tree, added to every segment check
``--setup-margin PS``         0         margin of at least 0 added to every setup check of
                                        a segment
``--hold-margin PS``          0         margin of at least 0 added to every hold check of
                                        a segment
``--detour F``                1.0       routed length over corridor length (at least 1)
                                        assumed by the slow corner's delay, slew and load
                                        checks; hold at the fast corner takes the corridor
``--stage-model M``           ceff      late stage model: ``ceff`` (driver at an effective
                                        capacitance, wire through one pole) or ``bound``
                                        (driver at the total load, whole Elmore delay); see
                                        Delay model
``--early-model M``           share     early stage model: ``share`` (driver at the pin load
                                        and a sixth of the wire) or ``ceff`` (driver at a
                                        lower bound of the effective capacitance, wire
                                        without neighbours); see Delay model
``--gcell UM``                5.4       routing grid cell size (20 rows of 0.27 um)
``--layers LO-HI``            M4-M7     routing layers that corridors may use
``--track-share F``           0.6       share of a grid edge's tracks that corridors may take
``--row-share F``             0.5       share of a grid cell's free row area that added cells
                                        may take
``--dont-use GLOB``           see text  cells never used; repeatable
``--threads N``               1         worker threads of the stage and repeater
                                        program; the plan does not depend on it
                                        unless a wire is left open for time
``--time-limit S``            1800      seconds for corridor search and the stage program;
                                        a wire not planned by then is left open
                                        (``left open: time limit``)
``--slew-margin PCT``         20        percent taken off every Liberty max_transition
                                        (the flow's ``SLEW_MARGIN``)
``--cap-margin PCT``          20        percent taken off every Liberty max_capacitance
                                        (the flow's ``CAP_MARGIN``)
``--max-wire-length UM``      none      longest wire between two planned cells or pins
``--local-reach UM``          150       Manhattan distance from a partition's clock pin
                                        within which a stage flop of a wire to or from that
                                        partition hangs on its clock branch (see Clock
                                        latency assumption)
``--local-latency PS``        100       clock latency below a partition's branch beside its
                                        clock pin, on both clock paths of such a segment
``--hold-reach UM``           60        distance before the sink within which hold delay
                                        may be stacked at a point (see Stages and repeaters)
``--fast-latency PS``         scaled    planned top-level latency at the fast corner when
                                        the SDC sets the stage clock's (see Clock latency
                                        assumption)
============================  ========  ====================================================

The default ``--dont-use`` list is the platform's own: ``*x1p*_ASAP7*``, ``*xp*_ASAP7*``,
``SDF*`` and ``ICG*``. Giving the option replaces the whole list.

A run writes ``plan.json``, ``replay.tcl``, ``route.guide``, ``sdc/MASTER.sdc``,
``sdc/MASTER_slow.sdc`` and ``sdc/MASTER_fast.sdc`` for every partition master given with
``--partition-sdc``, and ``report.txt``. The files are written into a temporary folder inside
``--out`` and moved into place only after every file is complete, so a failed run leaves
``--out`` as it was. Files in ``--out`` with other names are left alone.

A link left open is a result, not a failure. The run exits 0 and the report gives the reason.

busplan replay
~~~~~~~~~~~~~~

::

    busplan replay --plan FILE --out FILE

Writes the OpenROAD script of a plan. ``busplan plan`` writes the same script as
``replay.tcl``, so this command is needed only for a plan.json that was edited or copied.

busplan report
~~~~~~~~~~~~~~

::

    busplan report FILE

Prints the link table of a plan.json (the format of ``report.txt``) to standard output.

Exit codes
~~~~~~~~~~

====  ==========================================================================
code  meaning
====  ==========================================================================
0     success (open links included)
1     bad or unsupported input, nothing written
2     bad command line, nothing written
3     internal failure of the planner or of an output check, nothing written
====  ==========================================================================

Every error is one line on standard error of the form ``busplan: error: FILE:LINE: message``
(``FILE:`` and ``LINE:`` are left out where they do not apply).

Inputs
------

LEF
~~~

The technology LEF gives the database units (``UNITS DATABASE MICRONS``), the routing layers with
their direction, pitch and width, and the sites. The cell LEFs and partition abstract LEFs give
each MACRO its CLASS, SIZE, SITE, and its PIN and OBS shapes per layer. Vias, spacing tables and
LEF58 properties are skipped. A layer pitch given as two values (``PITCH 0.045 0.036``) uses the
value across the preferred direction. A MACRO named twice with different sizes is an error, and
so is any text after ``END LIBRARY``.

DEF
~~~

The floorplanned top-level DEF gives DIEAREA (its bounding box when it is a polygon), ROWS,
COMPONENTS, PINS, NETS and BLOCKAGES. REGIONS, GROUPS, SPECIALNETS, VIAS and routing in NETS are
skipped. A component is PLACED, FIXED or
UNPLACED, with the orientations N, S, FN or FS. A component rotated by 90 degrees (E, W, FE, FW)
is refused with an error, because busplan does not rotate pin shapes. A halo is given on the
component (``+ HALO L B R T``) and blocks placement and routing around it. Placement and routing
BLOCKAGES (``- PLACEMENT RECT``, ``- LAYER name RECT``, ``+ SOFT`` and ``+ PARTIAL`` included) are
taken as hard obstructions. NETS give the connections (component and pin, or ``PIN`` for a
top-level port). SPECIALNETS, routing in NETS and VIAS are skipped.

Every master used by a component must be in the LEFs, and every DEF unit must match the
technology LEF, or the run stops.

Every component whose master has CLASS BLOCK (partitions and macros, fakeram included) is a
routing obstruction on every signal layer over its outline plus halo. Rows exist only in the
channels, and added cells go only on free sites of rows.

Liberty
~~~~~~~

Liberty files are read plain or gzipped (detected by content, not by name). busplan reads the
units (``time_unit``, ``capacitive_load_unit``, ``pulling_resistance_unit``), the
``lu_table_template`` groups and, for each cell, its area, pins with direction, capacitance and
function, ``max_transition`` and ``max_capacitance``, the library's ``default_max_transition``
and ``default_max_capacitance`` (which apply to every pin without its own value, as in OpenSTA),
the ``ff`` group, and timing arcs with ``cell_rise``, ``cell_fall``,
``rise_transition``, ``fall_transition``, ``rise_constraint`` and ``fall_constraint`` tables for
the timing types ``combinational``, ``rising_edge``, ``setup_rising`` and ``hold_rising``. Power
groups and other timing types are skipped.

A bus group without pin groups of its own, as partition abstracts write their ports, is read
as one pin named by the bus, which stands for every bit.

Cells are classed by function. A buffer has one input and one output with function ``A``, an
inverter the function ``!A``, and an OR gate ``(A | B ...)``. A stage flop has exactly a clock
pin, a data pin and one output, a single ``ff`` group clocked on the rising edge with
``next_state`` of the data pin or its inverse, and no clear, preset or enable. It is inverting
when its output is the inverse of the data pin, as for ``DFFHQNx1`` to ``x3``. Every cell that
busplan adds must be in both corners' Liberty and in the LEFs.

Partition views
~~~~~~~~~~~~~~~

A partition's Liberty abstract is given among the ``--lib-slow`` and ``--lib-fast`` files. A
Liberty cell whose name is that of a partition master is the partition's timing view, and every
port of that master on a bus is timed by it, over all of its bit pins:

* an output port drives the top-level wire through its ``rising_edge`` arcs from the partition's
  clock pin, with the smallest max_transition and max_capacitance of its bits. Its launch is
  the largest delay over bits and edges at the slow corner and the smallest at the fast one,
* an input port loads the wire with its pin capacitance (the largest value over its bits at the
  slow corner, the smallest at the fast one), limits the slew with the smallest max_transition,
  and must meet its ``setup_rising`` constraint at the slow corner and its ``hold_rising``
  constraint at the fast one, each the largest value over bits, rise and fall and, for a table,
  every entry. Its ``hold_rising`` constraint at the slow corner serves only the slow corner's
  SDC (see Partition budgets), and the slow view must have it as well.

The views are written by ``write_timing_model`` from the routed partitions with propagated
clocks, so their arcs hold the partition's clock insertion delay. write_timing_model sets the
SDC's derates aside while it works, so the arcs are underated, and busplan applies the early and
late derates e and l of the partition SDC itself:

* a clock-to-output arc is the partition's own clock and data path, derated alike, so the
  launch is l t_out at the slow corner and e t_out,min at each corner,
* a path into an input has the setup requirement d + s - I and the hold requirement I + h - d,
  for its data delay d, the library's setup or hold time s or h and the clock insertion delay I,
  and the view gives only the largest of each. busplan takes

      t_setup,port = l t_setup + (l - e) I_max + (l - 1) max(0, -s_min)
      t_hold,port = e t_hold + (l - e) I_max + (1 - e) max(0, h_max)

  which no path's derated requirement (l d + s - e I, l I + h - e d) exceeds. I_max is the rise
  value of the view's ``max_clock_tree_path`` at that corner, and 0 for a view without one. s_min
  and h_max are the smallest setup and the largest hold time in any ``setup_rising`` or
  ``hold_rising`` table of the corner's Liberty, the views and macros left out, so the
  partition's registers must be among those cells or no worse.

On the routed tile of arrangement A the largest hold requirement of ``n_flit_i`` at the fast
corner is 108.0 ps in the view. The tile's own check at its derates needs 117.7 ps on that path
(capture clock 152.5 ps, data 47.4 ps, hold time 12.7 ps), and the rule gives about 122 ps with
I_max = 176.3 ps. The clock-to-output of ``w_flit_o`` at no load is 387 ps in the slow view and
406 ps in the tile's check.

These figures take the place of the partition SDC's port budgets in the segment checks (see
Segment budget). A bit with no arc at all (one that reaches or leaves no register inside the
partition) is left out. A port that the Liberty of one corner
has and the other lacks, or a port of which no bit has the arc it needs, is an error.

Where no view is given, the port keeps its SDC budget. An output is then driven by the
smallest usable stage flop standing in for the boundary flop, and an input loads the wire like
the largest D pin of the stage flops, with the library's ``default_max_transition``. ``views``
in plan.json and the ``views:`` line of report.txt say which ports were timed which way.

Top-level SDC
~~~~~~~~~~~~~

Each mode's SDC is read as a Tcl subset. Lines are joined at a trailing backslash, ``#`` starts a
comment, ``set NAME VALUE`` defines a variable, ``$NAME`` and ``${NAME}`` are substituted,
``[expr {...}]`` evaluates ``+ - * /`` and parentheses, and the object commands
``get_ports``, ``get_pins``, ``get_clocks``, ``get_nets``, ``get_cells``, ``all_inputs``,
``all_outputs`` and ``all_clocks`` return object lists (``*`` and ``?`` match in names, and
brackets match literally). As in Tcl, a name with a bus index must be braced
(``[get_ports {w_flit_i[3]}]``). Times are in the Liberty's time unit.

======================  ==============================================================
command                 used for
======================  ==============================================================
create_clock            period and waveform of a clock on a port or pin (``-name``,
                        ``-period``, ``-waveform``)
create_generated_clock  a clock derived from another (``-name``, ``-source``,
                        ``-master_clock``, ``-divide_by``, ``-multiply_by``, ``-invert``)
set_clock_uncertainty   setup and hold uncertainty of a clock (``-setup``, ``-hold``)
set_input_delay         recorded for chip ports, not used for links
set_output_delay        recorded for chip ports, not used for links
set_case_analysis       recorded (the mode's constant on ``test_mode``)
set_timing_derate       ``-early`` and ``-late`` factors; default 0.95 and 1.05, never
                        wider than a partition SDC's (see Segment budget)
set_clock_latency       on the stage clock, the planned top-level latency L (see
                        Clock latency assumption); on pins, recorded and not used
======================  ==============================================================

The stage clock of a mode is the clock whose ``-name`` equals the bus file's ``clock`` statement
(``clk_core``), defined by ``create_clock`` or ``create_generated_clock`` at the root's clock
mux output. A mode without that clock is an error. A generated clock takes its period from its
master clock with ``-divide_by`` and ``-multiply_by``.

These commands are accepted and ignored: ``current_design``, ``set_units`` (only with the
Liberty's own time unit), ``set_load``, ``set_driving_cell``, ``set_input_transition``,
``set_max_transition``, ``set_max_fanout``, ``set_max_capacitance``, ``set_clock_transition``,
``set_propagated_clock``, ``set_clock_groups``, ``set_false_path``, ``set_multicycle_path``,
``set_max_delay``, ``set_min_delay``, ``set_ideal_network``, ``set_dont_touch``,
``set_disable_timing``, ``group_path`` and ``puts``. Ignoring a false or multicycle path can only
make busplan more pessimistic. Any other command is an error.

Partition SDC
~~~~~~~~~~~~~

Each partition master's SDC is read with the same parser. Its ``set_input_delay`` and
``set_output_delay`` on link and configuration ports, relative to its clock ``clk``, are the
port budgets of the ports that have no partition view, and the lines that busplan rewrites for
every planned port (see Partition budgets). The period of ``clk`` is P_part for every port. A
port with no ``-min`` value has a hold budget of 0.

Layer RC file
~~~~~~~~~~~~~

The platform's layer RC file (the form of ``setRC.tcl``) gives ``set_layer_rc -layer L
-resistance R -capacitance C`` per routing layer, in the Liberty's resistance and capacitance
units per um (kOhm and fF for ASAP7). ``set_layer_rc -via`` lines are read and not used. The
``set_wire_rc -signal`` values serve only the electrical limits (see Electrical limits), because
stock repair estimates placement parasitics with them. Every routing layer in ``--layers`` must have both values, or the run stops
(``no RC for routing layer M5``). The same R and C serve both corners. The corners differ in how
the Elmore delay of that RC is taken (see Delay model).

Extraction rules
~~~~~~~~~~~~~~~~

From the OpenRCX rules file busplan reads the ``OVER``, ``UNDER`` and ``OVERUNDER`` tables of each
routing layer (``Metal N OVER a``, ``Metal N UNDER b``, ``Metal N OVER a UNDER b``), each row
being spacing, coupling capacitance, fringe capacitance and resistance, capacitances in pF/um.
Metal N is the N-th routing layer of the technology LEF. For a wire with a neighbour on both
sides at the corridor spacing s (pitch less width), the capacitance per um is

    C_rules(s) = max over the tables of (2 c_coupling(s) + c_fringe(s))

with linear interpolation in s. A corridor wire uses C = max(C_rc, C_rules(s)), so the correction
only ever raises the capacitance. For M4 at minimum pitch this gives 0.236 fF/um against 0.189
fF/um in the RC file. Diagonal and RESOVER tables are skipped.

Bus file
~~~~~~~~

Plain text, one statement a line, fields separated by white space, ``#`` to end of line a
comment.

::

    clock clk_core
    loop_base 6
    depth 8
    reset_cycles 32
    bus NAME class=p2p width=W from=INST/PORT to=INST/PORT [credit=NAME] [depth=B]
    bus NAME class=broadcast width=W from=INST/PORT to=INST/PORT,INST/PORT,...
    bus NAME class=collection width=W from=INST/PORT,... to=INST/PORT [request=NAME] [timeout=T] [service=S]
    bus NAME class=balanced width=W from=INST/PORT to=INST/PORT,...

========================  ===================================================================
statement or key          meaning
========================  ===================================================================
``clock``                 top-level clock net of the stage flops, and the SDC clock name
``loop_base``             fixed part of every credit loop, cycles
``depth``                 default receive buffer depth B per VC, flits
``reset_cycles``          the specification's minimum core reset, clk_core cycles (see
                          Reset length)
``class=p2p``             one source, one sink
``class=broadcast``       one source, several sinks
``class=collection``      several sources ORed into one sink by top-level gates
``class=balanced``        one source, several sinks, one stage count on every branch
``width``                 bits; bit i is ``PORT[i]``, or ``PORT`` when the width is 1
``credit``                the credit bus running back against this flit bus
``depth``                 receive buffer depth of this bus, overriding the default
``request``               the broadcast bus that pairs with this collection bus in one tree
``timeout``               the root's timeout T, cycles
``service``               the longest service time of an endpoint, cycles
========================  ===================================================================

Unknown statements or keys, a repeated bus name or ``reset_cycles`` statement, an instance that is not a component of the DEF,
a port that is not a pin of the instance's master, and a ``credit`` or ``request`` naming a
missing bus are errors.

Earlier plan
~~~~~~~~~~~~

``--previous`` takes a plan.json from an earlier run, made on the same or an earlier database.
See Reuse below.

Method
------

Grid and corridors
~~~~~~~~~~~~~~~~~~

The die is divided into square grid cells of ``--gcell`` um. Where the die is not a whole number
of cells, the last column and row are cut at the die edge. Only their part inside the die counts
for tracks and row area, and their centres, through which corridors run, lie inside it. Each edge
between two neighbouring cells has a routing capacity, the sum over the layers of ``--layers``
that run across it of its open tracks (open length of the edge over pitch), times
``--track-share``. Partitions, macros
with their halos and routing blockages close the part of an edge that runs inside them, on every
signal layer, so a partition edge that falls inside a grid cell costs only the tracks it
covers. A cell that they cover completely is blocked. A routing blockage on any layer is taken as an obstruction on every
layer, like a partition. Each cell also holds its free row area, the row sites not covered by
placed components, placement blockages or halos.

Each bus is routed as one bundle on this grid by A* from its source pin to its sinks, around the
obstructions. Bundles are rerouted with negotiated congestion, with growing history costs on
over-full edges, until no grid edge carries more wires than its capacity.

The buses that still cross an over-full edge after that are routed again, around the corridors
of all the others, with bundles that may spread over their band: the parallel edges up to two
cells to either side across the bundle's direction, as far as both cells of each are open, as a
router spreads the wires of a bus over the tracks of a channel. For these buses an edge is
over-full when the bundles on its band carry more wires than the band's tracks. On arrangement A,
bundles held to single cells left buses over capacity in the four cells (21.6 um) of the channel
beside the root, which carry 356 wires on 468 tracks, because no cell of 117 tracks takes an
82-bit and a 36-bit bundle together. A bus whose bundle cannot fit either way is left open
(``no corridor``).

A tree node's flops spread over the grid cells of its placement window (see Stages and
repeaters), so every bundle of a tree edge may leave from or arrive at any open cell of that
window. Without this, the five edges of a node (up to 480 wires) all start in the one cell of the
node's position.

Delay model
~~~~~~~~~~~

Wire resistance and capacitance come from the layer RC file, with capacitance corrected from the
extraction rules as above. The router may put a planned wire on any layer of ``--layers``, so
the late (setup) model times a corridor on the horizontal and the vertical layer of the range
with the largest RC product, and the early (hold) model on those with the smallest. Cell delay
and output slew are looked up in the NLDM tables of each corner, and setup is checked at the
slow corner and hold at the fast corner, in every mode.

OpenRCX writes the coupling capacitance of a straight routed piece on the piece's node away from
the driver, while its ground capacitance is shared between both nodes. A wire between two planned
cells usually routes as one or a few such pieces, so the late model puts the coupling share of
its capacitance at its far end. With the coupling share k = 2 c_coupling(s) / C of the layer at
the corridor spacing s (see Extraction rules; C is the capacitance that the corridor uses), a
span from a driver to its load, of wire resistance R and capacitance C and with its own wire's
distributed Elmore delay D_w, has the late Elmore delay

    D_late = D_w + k (R C - D_w) + R C_load

which is R C (1 + k) / 2 + R C_load on a uniform span. Where the two layers of a span differ in
k, the larger is taken. The early model keeps the distributed delay D_w + R C_load, the smaller
of the two, which is safe for hold. The slew at the far end and the slew limit take the late
delay, and the early model's slew keeps the distributed one.

The RC product is taken with the corrected capacitance, and of two layers with the same product
the lower one is used. k is the coupling share of the rules table that gives C_rules(s), and a
straight span takes the k of its own layer. With ``--detour`` the late model stretches the late
pair's wire, so R, C and D_w of the formula above are those of the stretched wire.

The late (setup) model takes the worst of rise and fall over every arc of a cell, at each stage
on its own (rise and fall are not timed apart along a chain). It has two stage models, chosen
with ``--stage-model``.

With ``bound`` a cell is taken at its total load, wire and pins, never at an effective
capacitance. Late wire delay is D_late above, and the slew at the load is ``ramp`` times the
driver's slew plus ``elmore_slew`` times that delay. The 10-90% slew of a ramp of slew s through
one pole of time constant tau is at most s + ln(9) tau (ln 9 tau is the slew of a step through
the pole), and the pole delays the ramp's 50% point by at most tau, so these terms bound what
OpenSTA's ``dmp_ceff_elmore`` calculator finds on the same Elmore delay.

With ``ceff``, the default, a stage is timed much as that calculator times it, with the
choices below leaning to the slow side:

1. The span is an equivalent line of resistance R (the late wire's, detour included) and wire
   capacitance C_w (with any capacitance that the planner lumps at the driver, such as a
   broadcast's sibling load) into the pin load C_L. A share q of C_w sits at its far end and the
   rest is distributed, with q chosen so that the line's Elmore delay is the span's late Elmore
   delay D (D_late above, load included): q = 2 (D / R - C_L) / C_w - 1, held to [0, 1]. So
   C_F = q C_w + C_L is lumped at the far end and C_D = (1 - q) C_w is distributed.
2. The driving-point admittance of that line has the moments
   y1 = C_D + C_F, y2 = -R (C_D^2 / 3 + C_D C_F + C_F^2) and
   y3 = R^2 (2 C_D^3 / 15 + 2 C_D^2 C_F / 3 + 4 C_D C_F^2 / 3 + C_F^3), and its pi model has
   the far capacitance C2 = y2^2 / y3, the resistance R_pi = -y3^2 / y2^3 and the near
   capacitance C1 = y1 - C2. With no resistance, or no capacitance at all, the pi model is the total
   load at the driver.
3. The driver's slew s_0 is looked up at the total load y1, and its ramp lasts T_0 = s_0 / 0.8
   (the 10-90% slew of a linear ramp is 0.8 of the ramp). The effective capacitance is the
   charge that the ramp's whole length delivers: with tau_pi = R_pi C2,
   C_eff = C1 + C2 (1 - (tau_pi / T_0) (1 - exp(-T_0 / tau_pi))). A slew at the total load is the
   longest the driver can take, and the charge to the end of the ramp is more than the charge to
   its 50% point, so C_eff is at least the value that matches the charge at the 50% point, and at
   most y1.
4. The cell's delay and output slew s_d are the worst over its arcs and edges at C_eff.
5. The wire delay is that of a ramp of length T_0 through one pole of time constant
   tau_w = 1.0924 D. The driver's own waveform on a resistive load has a slow tail, so the ramp
   takes the slew at the total load rather than at C_eff. A uniform line driven by a step
   reaches 50% at 0.3786 RC, which a single pole of the Elmore delay RC/2 reaches only with its
   time constant 1.0924 times longer. The far end reaches
   v(t) = (t - tau_w (1 - exp(-t / tau_w))) / T_0 up to T_0 and
   1 - (tau_w / T_0) exp(-t / tau_w) (exp(T_0 / tau_w) - 1) after it. The wire delay is
   t_50 - T_0 / 2, at most D, and the slew at the load is t_90 - t_10, at most s_0 + ln 9 D,
   where t_p is the time at which v reaches p. So at the same input slew a ``ceff`` stage is
   never slower than a ``bound`` stage.
6. The ``late`` factor multiplies cell and wire delay as in ``bound``; ``ramp`` and
   ``elmore_slew`` serve only ``bound`` among the late models.

The slew and load limit checks take the same stage model: a driver's load limit is checked
against its total load in both. The early (hold) model does not depend on the late one.
``tcl/calibrate.tcl`` shows whether ``ceff`` stays at or above OpenSTA (see Calibration); the
properties above hold against one pole, not against OpenSTA's own reduction of the wire.

The early (hold) model takes the smaller of rise and fall at every cell, and ``early_elmore``
times the Elmore delay as the wire delay, which is the least delay of the 50% point through one
pole. A uniform line driven by a step reaches 50% at 0.38 RC, which is 0.76 of its Elmore delay
RC/2, so taking the whole Elmore delay (or 0.95 of it) as the early wire delay would be
optimistic for hold. A step of r therefore moves hold slack by about early x ln 2 of the Elmore
step, against late x the Elmore step for setup. It has two stage models, chosen with
``--early-model``.

With ``share``, the default, the early wire is the pair of ``--layers`` with the smallest RC
product at the capacitance of the corridor spacing. A cell is taken at the smallest input slew
(the driver's own slew, not the slew at the load), at its pin load plus ``early_wire_share`` of
the wire capacitance, and its delay is multiplied by ``early``.

With ``ceff`` every term is a lower bound of what OpenSTA finds on a routed wire:

1. The early wire of each direction takes the least resistance of the direction's layers in
   ``--layers`` and their least isolated capacitance, the ground capacitance of the rules at the
   widest spacing of a table, the least over its contexts. The bit of a bus that sets hold is
   usually one that runs with one neighbour or none (an edge bit, or a bit that the router moved
   apart), so the capacitance of the corridor spacing is not a lower bound for it.
2. A pin load is the smallest of ``capacitance``, ``rise_capacitance``, ``fall_capacitance``
   and the low ends of ``rise_capacitance_range`` and ``fall_capacitance_range``, as OpenSTA
   takes it for minimum delays (2.01 fF against 2.60 fF at a BUFx24 input at the fast corner).
   A partition input without a view loads its wire with the least such load of any stage flop's
   D pin at the fast corner, since the register behind the port is not known.
3. The span's pi model is found as for the late ``ceff`` model. The driver's slew at the near
   capacitance C1 gives its shortest ramp T_1, and the effective capacitance is the charge that
   this ramp delivers through the pi model by its 50% point,
   C_eff = C1 + C2 (1 - (2 tau_pi / T_1) (1 - exp(-T_1 / (2 tau_pi)))), at least C1.
4. The cell's delay and output slew are the least over its arcs and edges at C_eff. Where a
   table falls as the input slew grows, the least over every slew from the one given up to the
   pin's max_transition is taken, at the tables' bends. The delay takes no factor, because the
   lookup is OpenSTA's own (the same tables, interpolated and extrapolated alike).
5. The slew at the load is the larger of the driver's slew and ln 9 times the Elmore delay. A
   pole delays every monotone input so that its 10-90% time is at least ln 9 of its time
   constant, and OpenSTA never reports a load slew under the driver's.
6. A flop's hold time is the largest over every data slew from the early slew up to the pin's
   max_transition, because the hold tables of ASAP7's flops rise again with the data slew in
   places.

=====================  =======  ==============================================================
parameter              default  meaning
=====================  =======  ==============================================================
ramp                   1.0      factor on the driver slew in the slew at the far end of a wire
elmore_slew            ln 9     factor on the Elmore delay in that slew
late                   1.0      factor on every late cell and wire delay
early_wire_share       1/6      share of the wire capacitance an early driver sees
early_elmore           ln 2     share of the Elmore delay taken as early wire delay
early                  0.9      factor on every early cell delay of ``share``
=====================  =======  ==============================================================

The ``share`` model takes each cell at the smallest of its input pin capacitances. Its factor on
early cell delay is needed because NLDM delay can fall as the input slew grows (a large inverter
into a small load), so the smallest input slew does not bound the early delay. It was raised
from 1.0 when the calibration found one hold segment 4.2 ps optimistic. The ``share`` model is a
lower bound on a routed bit only while the early pair's low resistance makes up for a
capacitance that the bit may not have (see Calibration), so none of its other terms can be
tightened on their own.

The model must never be more optimistic than OpenSTA on the same segment. The unit tests check
the slew and delay bounds against a simulated pole, and Calibration below compares the model
with OpenSTA on ASAP7 segments.

Segment budget
~~~~~~~~~~~~~~

A segment between two flops must satisfy, at the slow corner and in every mode,

    late (L_launch + t_cq + t_seg) - early L_capture + t_setup + U_setup + S + M_setup <= P

where late and early are the mode's derate factors (1.05 and 0.95 by default), L_launch and
L_capture are the clock latencies of the two flops below the common point of their clock paths,
t_cq is the clock-to-output delay, t_seg the wire and repeater delay, t_setup the capture flop's
setup time, U_setup the setup uncertainty of the stage clock, S the skew allowance (``--skew``),
M_setup the setup margin (``--setup-margin``) and P the stage clock's period in the mode. At the
slow corner t_seg is that of the wire stretched by the detour factor F (``--detour``): every wire
piece between two planned cells or pins is timed as F times its corridor length, which scales
its resistance and capacitance alike. The slew and load limits at the slow corner are checked on
the same stretched wire. The stub from a balanced bus's source pin to its fanout buffer and the
allowance for the first 20 um of each sibling branch (see Balanced broadcast) lie outside the
corridor and keep their length. The reach of one buffered wire, from which ``max_corridor_um``
follows (see Credit loops), is found on the stretched wire and charges M_setup as it charges S,
so it is a length of corridor.

At the fast corner the same terms with early and late exchanged must cover the hold time:

    early (L_launch + t_cq + t_seg) - late L_capture >= t_hold + U_hold + S + M_hold

where M_hold is the hold margin (``--hold-margin``) and t_seg is taken on the corridor's own
length, since a shorter wire is the earlier one. A partition port's end charges the margins as it
charges S, and a hold check at the slow corner also takes the corridor's length. The margins and
the detour cover what the model leaves out after routing: a route longer than its corridor, a
piece on a lower layer, and coupling beyond the rules' spacing. They are charged like S, and the
partition budgets carry them as they carry S (see Partition budgets).

L_launch and L_capture are taken from the clock latency assumption below, at each corner its own
latency. Because both are below the common point, a check pays (late - early) L, 0.1 L with the
default derates, where the common point is the stage clock's source, and (late - early) X where
it is a partition's clock branch beside its pin. At the fast corner L is the fast latency.

At a partition end with a view, the partition's own register and path are replaced by the
view's figures, derated as in Partition views and not derated again:

* A segment that starts at a partition output starts at the pin at late x L_launch + t_out,
  where t_out is the port's clock-to-output at no load at the slow corner. The delay that the
  wire's load adds to the arc is added to the segment and derated like the rest of it. For
  hold the output changes no earlier than early x L_launch + t_out,min, the smallest
  clock-to-output at no load at the fast corner.
* A segment that ends at a partition input must reach the pin by P + early x L_capture -
  t_setup,port - U - S, where t_setup,port is the view's setup constraint. For hold it must
  arrive no earlier than late x L_capture + t_hold,port + U + S.
* U is the larger of the top level's setup or hold uncertainty and the partition SDC's own on
  its clock, because the view's arcs need not carry the partition's, while the partition's own
  check charges its uncertainty on the same path. A segment that starts at a partition output
  charges the partition's excess over the top level's as well, on top of the uncertainty at its
  capture.

On the tile of arrangement A the fast view's hold constraint is 80 to 98 ps where the
partition SDC's ``-min`` budget is 200 ps, and the slow view's setup constraint is about -80 to
-101 ps (data may arrive after the pin's clock edge) where the SDC leaves 60 ps. The tile's slow
clock-to-output at light load is about 350 to 380 ps where the SDC leaves 450 ps.

At a partition end without a view the port budget of the partition SDC is used, with P_part the
period of the partition SDC's clock:

* A segment that starts at a partition output starts at the pin at late x L + (P_part - D_out),
  where D_out is the port's ``set_output_delay -max``. The share P_part - D_out is not derated
  again, because the partition's own check has met it at its own derates, with its clock
  insertion delay included. The port then drives the top-level wire,
  and the delay this load adds (the port's delay at the wire's load less its delay at no load,
  from its partition view or the stand-in flop) is added to the segment.
* A segment that ends at a partition input must reach the pin by P - (P_part - D_in) + early L -
  S - U, where D_in is ``set_input_delay -max``. U is the top level's setup uncertainty less the
  partition SDC's own on that clock, and never below zero.
* For hold, a partition output changes no earlier than early L + max(-D_out_min, early
  t_cq,min), where t_cq,min is the fastest clock-to-output of the smallest stage flop at the fast
  corner with no load (the port's own arcs where its view is given), because every link port is
  driven straight by a flop. A partition input
  must see its data no earlier than late L + D_in_min + S + U, with U the hold uncertainty beyond
  the partition's own.

A port with no ``-min`` value has a hold budget of 0. Note that an SDC ``set_input_delay``
without ``-max`` or ``-min`` sets both, and a minimum input delay equal to a large maximum makes
hold at that port unclosable.

A port budget holds only at the derates of the partition's own check, and busplan does not know
the partition's insertion delay, which a wider derate would scale as well. A mode whose late
derate is above a partition SDC's, or whose early derate is below it, is therefore an error. A
partition SDC without ``set_timing_derate`` is taken at 0.95 and 1.05, so the partition must be
checked at those derates.

As an example, take a wire from a partition output straight into a partition input, with P =
P_part = 400 ps, both ``-max`` budgets 300 ps, no ``-min`` budget, L = 30 ps, a top-level
uncertainty of 10 ps (setup) and 5 ps (hold), none in the partition SDC, S = 20 ps and the
default derates. Its setup slack is

    400 - 100 + 0.95 x 30 - 10 - 20 - (1.05 x 30 + 100 + 1.05 t) = 167 - 1.05 t

where t is the delay that the wire's load adds to the port plus the wire's Elmore delay into the
sink pin. Its hold slack is 0.95 (t_cq,min + ln 2 x Elmore) - 3 - 20 - 5 ps, so a short wire
of this kind has little hold margin, and where no row can take hold delay it is left open once
a larger skew allowance, latency or derate uses that margin up.

Clock latency assumption
~~~~~~~~~~~~~~~~~~~~~~~~

The top-level clock tree is not built when busplan runs, so every check uses one planned latency
L for every sink of that tree, partition clock pins and stage flops alike. The top-level tree
gives every partition clock pin its own branch from the stage clock's source (the clock mux
output, ``u_root/clk_core_o``), and a local tree below that branch, beside the pin, can clock
top-level flops as well. busplan decides for every stage flop which branch it hangs on, from the
flop's planned point alone, and writes the decision into plan.json (``clock.branches``) so
that the flow hangs the flop there:

1. A stage flop of a wire whose sink is a partition port hangs on that partition's branch when
   its point lies within ``--local-reach`` of that partition instance's clock pin ``clk``
   (Manhattan distance).
2. Otherwise, a stage flop of a wire whose source is a partition port hangs on that partition's
   branch when its point lies within ``--local-reach`` of that partition's clock pin.
3. Every other stage flop, and every partition clock pin, has the whole of L below the common
   point at the stage clock's source.

A partition port's register hangs on its own partition's branch. A segment whose two registers
hang on the same partition's branch has its common point on that branch beside the pin
(``u_tile_1_0/clk branch``), and only the local latency X (``--local-latency``, at most L) lies
below it on either clock path, so the derate costs (late - early) X. This holds for a segment
between two stage flops as it does for one between a port and a stage flop. Every other segment
has the whole of L below the common point at the stage clock's source and pays (late - early)
L: a segment between a flop on the source partition's branch and one on the sink partition's,
since two branches share nothing below the source. The skew allowance S and the uncertainties
are charged alike in both cases.

On a wire between two partitions whose length is under about twice the local reach, every
stage flop therefore hangs on one of the two branches, and only the one segment that crosses
from the source's branch to the sink's pays (late - early) L. Because the sink's branch comes
first, the crossing lies where the sink's reach begins, and on a wire whose every stage point
lies within the sink's reach it is the segment from the source into the first stage. A larger
reach can therefore cost a wire stages: a flop that it brings within the sink's reach moves the
crossing next to the source. The local tree of a branch must reach up to ``--local-reach`` plus
the placement window from the pin, and its latency, padding included, must stay within X.

A cell lands on a free site anywhere in the placement window of its candidate point, up to
(window cells + 1) x ``--gcell`` + 2 um from the point (18.2 um with the defaults). Where a
flop lands in that window does not change its branch, since the flow takes the branch from
plan.json. The decision is known when the flop is placed in the
program, so a segment is checked with the common point that the chain finally records.

A tree node hangs all its registers (the split flops of every child and the collection flop)
on one branch, decided by the node's point: the root partition's where the node lies within
``--local-reach`` of the root's clock pin, else that of the nearest endpoint among its own
children within the reach, else none, below the stage clock's source. Rules 1 and 2 then treat a
tree edge's node end as they treat a partition port, with the distance taken to the clock pin of
the partition whose branch the node hangs on: a stage flop of an edge from an endpoint into a node
on the root's branch hangs on the root's branch wherever it lies within the reach of the root's
clock pin, even beside the endpoint, because the sink's branch comes first. Without a branch every wire out of a node would start with a segment that
pays (late - early) L and needs its hold delay beside the node, and on arrangement A the rows
beside the root and beside ``u_tile_1_1`` could not hold that delay. A segment with no stage
between two registers shares a branch only where both hang on the same partition.

A built tree can only share more of the two paths than this, which moves the common point down
and lowers the derated part, so no check after clock tree synthesis is tighter than the one
busplan made, as long as the built latency does not exceed L, the latency below a partition's
branch does not exceed X, and the skew between any two sinks stays within the skew allowance S.

L is the stage clock's ``set_clock_latency`` when a mode sets one (the largest over the modes)
at the slow corner. An SDC latency has no corner, while the same tree is about a third faster
at the fast corner, and taking the slow figure there as well would charge hold 0.1 L where the
tree costs about 0.07 L. The fast corner therefore takes ``--fast-latency`` when it is given, and
otherwise L times the ratio of the trunk estimate below at the two corners (0.668 on the small
case, 0.67 for a chain of BUFx12f at 100 um on M5). ``--fast-latency`` is ignored when no mode
sets a latency, and the local latency X is capped at each corner's L on its own. The flow must
then build a tree within both,
which ``tcl/check_clock.tcl`` checks after clock tree synthesis at each corner against the
segment's own latency record. When no mode sets one, busplan estimates L per corner as the
delay of a buffered clock trunk from the clock source to the farthest partition corner plus one
buffer into four loads for the leaf level. The trunk is the best evenly spaced chain of one
usable buffer size with no slew above 120 ps, each buffer taken at its pin load plus half of its
wire (close to its effective capacitance) and Elmore delay on the mean RC of the two corridor
layers without the coupling correction, since the clock is routed apart from the bundles. This
is an estimate of a tree that clock tree synthesis can build, not a bound like the data model,
so the check after clock tree synthesis decides. A partition's own insertion delay is not part
of L: it lies inside the partition's port budget, which is measured from the partition's clock
pin.

On the small test case (clock source to the farthest partition corner 616 um, M6 and M7 in
``--layers M4-M7``) the estimate is 400.5 ps slow and 267.7 ps fast. The data model's buffered
wire over the same length gave 543.7 ps and 363.4 ps.

With L = 300 ps the derated part costs 30 ps per segment at each corner, which shortens every
segment and makes short segments need hold delay. With L = 1,800 ps and X = 100 ps a segment
beside a partition pin pays 10 ps and every other segment 180 ps. The flow must keep the built
tree within L, X and S. The assumed common point and latencies are written for every segment in
plan.json (``segments``), so that a check after the flow can compare them with the built tree.

Polarity
~~~~~~~~

Every bit's chain of stage flops and repeaters must contain an even number of inversions, counting
inverting flops (``DFFHQNx1`` to ``x3``) and inverters. The stage and repeater choice counts them
and rejects odd chains, so an inverting flop is paired with another inverting flop or an inverter.

Stages and repeaters
~~~~~~~~~~~~~~~~~~~~

Along each corridor a dynamic program picks the positions of stage flops and repeaters on free
row sites that minimize the number of added cells while every segment meets its budget. The stage
count is chosen once per bus and applies to every bit, and the stage flops of one stage sit
together. The first and last segments use the partitions' port budgets. A bus with a segment that
cannot meet its budget at any legal position is left open with a reason that starts with
``segment cannot close:`` and names the wire, its two registers, the hop that no plan gets past
and the limit it breaks, for example::

    segment cannot close: cfg_rsp_n1c0 (u_bank_0/cfg_rsp_o[0] to bp_cfg_rsp_n1): the next row
    room is 78.7 um from the source, DFFHQNx1_ASAP7_75t_R output slew 304 ps > 256 ps
    (max_transition less the margin)

The hop starts at the farthest point that any partial plan reaches and ends at the next candidate
point with room for the bus's cells, or at the sink. The limit is the first one that the best
cell there fails, in the order Liberty limits, the planner's slew target, setup and hold.
When no partial plan reaches a second stage, the reason goes on with the hold need and setup
allowance of a segment between two stages and the part of them that the clock below the
common point takes: (late - early) L at the slow corner and (late - early) times the fast
latency at the fast corner, or (late - early) X at both where some stage point of the wire lies
within the local reach, since such a segment may then have both flops on one branch. For
example, on arrangement A at L = 1,800 ps::

    ...; no partial plan reaches a second stage, and a segment between two stages needs at
    least 230.7 ps of data delay at the fast corner for hold and allows at most 490.1 ps at the
    slow corner for setup in mode func, of which the clock below the common point takes 180.0 ps
    at each corner

(the reason as 3388495 wrote it, with L at both corners; the current reason quotes each
corner's part)

A hop is named only when the wire could close in principle. Every plan is made of segments of
four kinds: the source straight into the sink (no stage), the source into the first stage, one
stage into the next, and the last stage into the sink. For each kind and mode the hold check sets
the least data delay that the segment needs at the fast corner, and the setup check the most that
it may take at the slow corner, both counted from the launching clock pin with the
clock-to-output included:

    need = (capture_hold + t_hold - launch_hold) / early
    allow = (capture - launch - t_setup) / late

with the launch and capture terms of Segment budget. A segment closes only with a chain whose
late delay is within the allowance while its early delay covers the need, and cells at the slow
corner are two to three times slower than at the fast one, so a narrow window cannot be met at
any length. busplan tries, for every kind, the chain that costs no wire: each launching register
with up to 64 copies of one repeater at the capture pin, for every stage flop and repeater, as
many as the row room of one candidate point holds for every bit (the best point within ``--hold-reach`` of
the sink for a segment into the sink, the best point of the corridor otherwise). A segment with
no stage also carries the whole corridor, whose late delay is at least the Elmore delay of the source's own hop plus the
rest of the corridor at the least delay per um of any repeater at any span within the slew
target. When neither the first kind nor both the second and the last kind have such a chain that
meets setup and hold in every mode, the wire is left open with a reason that gives the window and
the nearest chain.
When a longer run would close but does not fit the rows, the reason starts with ``no window
within the row room:`` and gives the area that run needs. For example::

    segment cannot close: flit_0_0_e (u_tile_0_0/e_flit_o[0] to u_tile_1_0/w_flit_i[0]): no
    window: the segment from the last stage into the sink needs at least 315.8 ps of data delay
    at the fast corner for hold and allows at most 561.9 ps at the slow corner for setup in mode
    func, and the best chain that fits the rows (DFFHQNx1_ASAP7_75t_R and 15 BUFx8_ASAP7_75t_R
    at the pin, no wire, 353.2 um2) is 625.9 ps late for 244.7 ps early, so the segment closes
    only if L is below 124 ps; within the setup allowance the best chain (DFFHQNx1_ASAP7_75t_R and
    13 BUFx8_ASAP7_75t_R at the pin, no wire) is 93.9 ps short of hold, so the sink's
    set_input_delay -min would have to be below 106 ps; with no stage the segment needs 118.5 ps
    and allows 133.3 ps, and its wire alone takes at least 185.6 ps

This is arrangement A at L = 800 ps with the tile's SDC budgets and the whole of L below the
common point, as busplan timed it before partition views and partition branches were taken
into account. A run of 40 INVx13 would close the segment up to L = 277 ps but needs 717 um2 of
rows at one point, twice what the rows beside the tile's input pins hold within the row share.
With the views and the local latency the same segment has a window (see Clock latency
assumption), and the segment between two stages limits arrangement A instead.

Both terms move with the planned latency, because the derated clock below the common point
costs (late - early) L. The allowance shrinks by that over late and the need grows by the fast
latency's share of it over early, which gives the latency below which the nearest chain would
close. Where no latency down to zero would close it, the clause reads ``so the segment closes
at no L``, or ``at no local latency`` for a segment timed beside a partition's branch. The hold
slack of a segment into a partition input moves one for one with the port's ``-min`` budget, which gives the
budget at which the chain that meets setup would also meet hold. The budget is only reported,
never changed (see Partition budgets). The chain has no wire and ignores row room, so it tells why
a wire cannot close and does not promise a plan where it can: with an open window the program
may still fail, and the hop is named as above.

The program runs for each wire on its own, on up to ``--threads`` worker threads, longest
corridor first. The cells are placed afterwards, one wire at a time, so the plan does not depend
on the number of threads: the root tree's edges first, because an edge without room opens the
whole root bus and its node points are fixed, then every other wire in bus-file order.

Candidate positions are corridor cells at least 20 um apart whose rows, within two grid cells
around them, have room for the bus's cells. A wire with fewer than 16 candidates gets each of its
points repeated up to 16 times, so that hold delay and stages fit on a short wire. A wire
between two cells is at most 500 um and no slew may exceed 120 ps (the first hop from a partition
output excepted, see Electrical limits). For each position and cell the
program keeps the four cheapest partial plans per stage count and polarity that no other kept plan
dominates, and one more, the one with the latest early arrival, which hold needs. Repeaters are three
buffers and three inverters spread over the usable sizes (clock cells excluded), and stage flops
are every usable rising-edge flop.

Hold delay goes where it costs least setup, in a run of one repeater at one point with no wire
between its cells, because a cell's delay at the slow corner is two to three times that at the
fast one and a wire between cells adds more. At every candidate point within ``--hold-reach``
(60 um by default) of the sink a plan may stack up to 48 copies of one repeater, as far as the
point's row room holds them for every bit. A reach longer than the corridor lets a segment
between two stages take hold delay ahead of its capture flop as well, which widens the range of
stage counts that close a wire, at several times the run time. On arrangement A (``--hold-reach
5000``) it took the plan from 2 to 18 minutes on 6 threads and closed the timing of every mesh
link, the root tree and core_reset, where at 60 um core_reset had no common stage count (its
branches closed only at 4 and only at 7 stages) and 4 mesh links had none. A run of inverters may be odd, since the polarity of the whole chain is what counts.
The run is timed with no wire between its cells, as are the repeated points of a short wire,
although placement spreads the cells of a wide bus over the grid cells around the point. The few
um of wire this leaves out make setup slightly optimistic and hold slightly pessimistic; no
planned run has been timed in OpenSTA yet.
On arrangement A at L = 0 this closes the 674 um link ``flit_0_0_e`` with one stage 217 um
from the source and 18 repeaters a bit, 14 of them a run of INVx13 46 um before the tile's input
pins, where before the program found no plan (hold slack -51.6 ps at the sink).

The cells of one position are placed on the nearest free
sites, measured from the position to the cell's location, that keep every grid cell they sit in
within ``--row-share`` of its free row sites (a site counts in the grid cell of its centre). A
wide bus therefore spreads over the grid cells around its position, up to two cells away in
each direction, and never to the far end of a row piece. When those cells are full, the wire is
left open (``segment cannot close: no free row site within the row share 0.5 of the grid cells
around (x, y) um``) and the sites it took are given back. Tree node cells may go farther when
their window is full, but stay within the row share.

Stage flops are clocked by the bus file's clock net and have no reset. Added cells are named
``bp_<wire>_s<stage>_b<bit>`` (stage flop) and ``bp_<wire>_r<index>_b<bit>`` (repeater), where
the wire is the bus, a branch of a balanced bus (``<bus>_t<sink>``) or a tree edge, and each
cell's output net is its name followed by ``_o``.

Electrical limits
~~~~~~~~~~~~~~~~~

Planned cells are dont_touch, and the stock place step's repair_design stops (RSZ-3006) when a
net with a dont_touch load breaks a limit. Every planned net must therefore meet the limits of
the slow corner's Liberty that repair_design checks, with the flow's margins:

* the output slew of every driver and the slew at every load pin are at most the pin's
  max_transition less ``--slew-margin`` percent (320 ps less 20%, 256 ps, in ASAP7),
* the wire and pin capacitance on every driver is at most its max_capacitance less
  ``--cap-margin`` percent (36.9 fF for DFFHQNx1, 73.7 fF for BUFx2),
* no wire between two planned cells, or between a pin and a planned cell, is longer than
  ``--max-wire-length`` when it is given.

A partition output is driven by its port's arcs and a partition input takes its pin's
max_transition, from the partition views (see Partition views) or from the stand-in. The limits are checked on
each wire with the larger of the layer RC and the ``set_wire_rc -signal`` RC for resistance and
for capacitance (0.0323 kOhm/um and at least 0.173 fF/um in ASAP7), which bounds what
repair_design sees on placement parasitics. They are constraints of the stage and repeater
program, so a wire that cannot meet them at any legal position is left open (``segment cannot
close:`` with the hop and the limit, as above).

The planner's own slew target of 120 ps applies to every wire except the first hop from a
partition output, which may have to reach the first row with room far from the pin and is held
only to the Liberty limits.

Note that timing-driven global placement runs repair_design with no margins and with the wire
length that minimizes buffered delay (178 um in ASAP7 at the platform's signal wire RC). Pass
that length as ``--max-wire-length`` when the flow places timing-driven.

Credit loops
~~~~~~~~~~~~

A flit bus with ``credit=`` forms a loop with its credit bus. With k_f stages on the flit bus and
k_c on the credit bus the loop takes

    loop = loop_base + k_f + k_c

cycles, which is 6 + 2k with k stages each way. Full rate needs a receive buffer of B >= loop flits
per VC. The pair of plans with the fewest added cells whose loop fits B is chosen.

When no pair fits B, the pair with the fewest cycles (and then the fewest cells) is still
planned for timing. Its cells are committed and placed, its slacks are reported, and both buses
are left open with the reason ``credit loop 10 > depth 8 (needs depth 10)``. The loop record
gives the depth it needs (the cycles of that pair) and the longest corridor that would fit in B,
that is one reach for every stage that (B - loop_base) allows on each bus, plus one. A block
owner can then deepen the buffer or move a partition and keep the staging. When one bus of the
pair cannot close, neither bus is planned and the other is left open too (``credit loop partner
NAME cannot close``).

Root tree
~~~~~~~~~

A collection bus with ``request=`` and its broadcast bus are rebuilt together as one tree. Endpoints
are grouped by distance into clusters of at most ``--degree`` children, level by level from the
endpoints toward the root. Each tree node is a distribution node that repeats the request to its
children and a collection node that ORs their responses. Each tree edge is staged like a link. The
original top-level OR gates and fan-out of the two buses are replaced by the tree.

Each tree edge takes the stage count with the fewest stages that closes it, and then the
fewest cells, because its stages add to the round trip and to the reset drain. Every other
wire without a credit loop or a common count takes the fewest cells.

Every node is registered in both directions. The request is captured by one flop per child at
the node, and the responses of its children are ORed (OR2 to OR4) into one flop per bit. The
root edge runs from the root's request port to node 0 and from node 0 back to the root's
response port. A node uses the smallest non-inverting stage flop. When the library has only
inverting flops, the edges that a node flop drives get an odd number of inversions, so every path
still inverts an even number of times.

The round trip of an endpoint is the number of registers from the root to it (edge stages and
node registers), plus those back, plus the service time. The longest round trip R must satisfy
R < T, where T is the root's timeout. Otherwise the tree is still planned, committed and
reported, and both buses are left open with the reason ``round trip R >= timeout T``. When any
edge of either bus cannot close, neither bus is planned and both are left open with that edge's
reason.

Balanced broadcast
~~~~~~~~~~~~~~~~~~

A bus of class ``balanced`` (the synchronized core reset) gets the same number of stages on every
branch from the source to every sink, the source's own partition included. With more than one
sink, the source pin drives a fanout buffer (``bp_<bus>_r0_b<bit>``) on the free site nearest to
it, because the partition's boundary flop cannot drive every branch within the limits. The buffer
is the one with the least delay into every branch's first cell and 20 um of wire. Each branch is
planned as its own wire from the fanout buffer, with its first cell within 20 um of it and the
load of its siblings on the buffer, and the first candidate point of a branch may hold up to
eight cells. The count is the one that every
branch can take at the fewest added cells, so shorter branches get their extra stages near the
source, and every partition leaves reset in the same cycle. The stage count is reported for the
bus. The program of a wire tries up to one stage per 100 um of its corridor and three more, and
every branch of a balanced bus gets the limit of its longest branch, so that the root's own short
branch can take the count of the farthest partition (six stages a branch on arrangement A at
L = 0). When no count closes every branch, the reason (``no stage count closes every branch:``)
goes on with the reason of the first branch that has no plan at all, or, when every branch has
plans, with the stage counts at which each branch closes.

Reset length
~~~~~~~~~~~~

The stage flops of the mesh links and of both root-bus directions have no reset, so the core
reset must last long enough for stale flits, credits, requests and responses to drain while both
ends ignore them. The drain of a flit bus and its credit bus is their credit loop, loop_base + k_f
+ k_c cycles, which counts the registered ports on both sides. A p2p bus without a credit bus
drains in its stages plus two. The root bus drains in the registers of its longest round trip
(edge stages and node registers both ways) plus the four registered ports at the root and the
endpoint. The check passes when ``reset_cycles`` is longer than the longest drain. A failed check,
or a bus file without ``reset_cycles``, makes the plan's status ``fail`` (see report.txt), and the
run still exits 0.

Partition budgets
~~~~~~~~~~~~~~~~~

For each partition port on a planned bus or tree edge whose cells are committed, the new budget
is what the plan delivers to the port, from the first segment (for an output) or the last (for
an input). The flow times every routed master again under these SDCs, so each value is given in
the frame of the partition's own check. It is measured from the clock edge at the partition's
clock pin, as the partition's ``set_input_delay`` and ``set_output_delay`` are, and it leaves out
the uncertainty U that the plan charged on the segment (see Segment budget), because the
partition's check charges its own. The skew allowance and the margins stay in the budget through
the segment's slack, so that the partition is timed against an arrival as late, and as early, as
the plan allowed for. For a port timed by its view, with P_part the period of the partition SDC's
clock:

=============  ==================================================================
budget         value
=============  ==================================================================
input -max     P_part - t_setup,port - U_setup - setup slack
input -min     t_hold,port + earliest slack
output -max    P_part - t_out - U_setup - setup slack - late x t_load
output -min    earliest slack - t_out,min
=============  ==================================================================

Each value is worked out in every mode and the tightest is kept. t_load is the delay that the
first hop's load (its wire and the pin it drives) adds to the port's arc, underated, as the
segment check took it. It belongs to the partition's own check, which times the arc at the load
that the partition assumes.

The ``-min`` values are given per corner, because the partition's check at the slow corner sees
its larger clock insertion delay. The earliest slack is the hold slack of the committed chain
timed again without any uncertainty, at the corner of the file. At the fast corner this is the
segment's hold slack plus U_hold. At the slow corner busplan times the chain for hold with the
slow cells, the slow latency L, the slow view's hold constraint and smallest clock-to-output,
and the early derate. busplan closes hold only at the
fast corner, so a slow ``-min`` value is a prediction that the partition's slow check may miss.
Such a miss is a result of the plan and is listed with the re-timing, not mended in the budget.

For a port timed by its SDC budget the same rows hold with the budget in place of the view:
t_setup,port is P_part - D_in, t_hold,port is D_in_min at both corners, t_out is P_part - D_out,
and t_out,min is max(-D_out_min, early t_cq,min) at the corner. An input then gets D_in - U -
setup slack, with U the top level's uncertainty beyond the partition's own. A master placed
several times gets the tightest budget over its instances, the largest ``-max`` and the smallest
``-min`` value.

``sdc/MASTER_slow.sdc`` and ``sdc/MASTER_fast.sdc`` hold the ``-min`` values of their corner and
the same ``-max`` values, and each corner of the partition is timed again under its own file.
``sdc/MASTER.sdc`` is the same as the fast file, for a flow that takes one SDC. Each file is the
master's SDC as given, with every other line unchanged. Each ``set_input_delay`` or
``set_output_delay`` that covers a planned port or some of its bits is replaced, in place, by
one line per planned port and value it set, of the form ``set_output_delay -clock clk -max 212.5
[get_ports {e_flit_o[*]}]``. A budget line names a bus port by all its bits and a port of one bit
by its name. A command that names planned ports only by their names, ``[*]`` or listed bits is
dropped. A command that may also cover ports outside the plan (through a variable, a wildcard
pattern such as ``w_*`` or ``w_flit_i[1*]``, or another port's name) is kept as given ahead of
those lines, which replace its value on the planned ports, because a later delay on the same port
and clock replaces an earlier one. Such a command must be on its own line, or the run stops.

Reuse
~~~~~

With ``--previous``, buses are kept or planned again in groups: a flit bus with its credit bus,
a balanced bus with all its branches, and both buses of the root tree. A group keeps its earlier
plan (status ``kept``) when

* the options that shape a plan (``--gcell``, ``--layers``, ``--track-share``, ``--row-share``,
  ``--skew``, ``--setup-margin``, ``--hold-margin``, ``--detour``, ``--stage-model``,
  ``--early-model``, ``--degree``, ``--dont-use``, ``--slew-margin``, ``--cap-margin``,
  ``--max-wire-length``) are the same, where an earlier plan whose ``options`` lack
  ``setup_margin_ps``, ``hold_margin_ps`` or ``detour`` counts as made with their defaults (0, 0
  and 1), one that lacks ``stage_model`` as made with ``bound``, the only stage model before the
  option, and one that lacks ``early_model`` as made with ``share``,
* every bus of the group is closed or kept in the earlier plan with the same signature (class,
  width, endpoint instances, pins with their transformed positions, port budgets and the
  partition's uncertainty, loop_base and depth, every mode's period, uncertainty and derates, and
  the clock latency assumption),
* every wire runs from the same pins along the same grid cells, none of them blocked now, and the
  kept corridors together fit the grid,
* every segment closes setup and hold under the current inputs, and a credit loop still fits,
* every earlier cell of the group is still on a free legal site.

Kept corridors are placed on the grid before the other buses are routed. Every other link is
planned again.

Outputs
-------

plan.json
~~~~~~~~~

::

    {
      "format": "busplan-plan 1",
      "design": "chip",
      "database_sha256": "...",
      "dbu_per_micron": 1000,
      "options": { "degree": 4, "skew_ps": 20.0, ... },
      "links": [ ... ],
      "tree": { ... } or null,
      "reset": { ... },
      "views": { ... },
      "clock": { "common_point": "u_root/clk_core_o",
                 "latency_ps": { "slow": 1800.0, "fast": 1202.4 },
                 "source": { "slow": "sdc", "fast": "sdc x 0.668" },
                 "branches": { "bp_flit_0_0_e_s1": "u_tile_0_0", ... } },
      "changes": [ ... ]
    }

``options`` holds every setting used, inputs included (file names as given). ``clock`` holds the
planned latency below the common point at each corner and where it came from (``sdc``,
``--fast-latency``, the SDC's value times the trunk estimate's ratio, or ``estimate``), and
``branches``, the partition instance whose clock branch each added register group hangs on
(see Clock latency assumption), by group: a stage (``bp_x_s1``, whose flops are
``bp_x_s1_b0`` and on), or a tree node's register as the segment records name it
(``bp_cfg_rsp_n2``). A node's split flops are named both ways: ``bp_cfg_req_n0`` where a wire
into the node hangs them, which stands for the split flops of all its children
(``bp_cfg_req_n0c1_b0`` and on), and ``bp_cfg_req_n0c1`` where the wire to one child does. A group that is not named hangs below the common point. busplan stops with an internal
error rather than name two branches for one group. Each
link:

====================  ==================================================================
field                 meaning
====================  ==================================================================
``name``              bus name from the bus file
``class``             ``p2p``, ``broadcast``, ``collection`` or ``balanced``
``status``            ``closed``, ``open`` or ``kept``
``reason``            why the link is open (present only then)
``signature``         SHA-256 of the link's signature (see Reuse)
``length_um``         corridor length to the farthest sink, also for an open link
                      that has a corridor
``bends``             number of bends of the corridor
``corridor``          list of ``[x, y]`` points in dbu, source first
``layers``            ``[horizontal, vertical]`` layer names of the corridor, the pair
                      of ``--layers`` with the smallest RC product, which the route
                      guides name as well
``stages``            stage flops on every bit; for a tree bus, the registers on
                      its longest path, node registers included
``flops``             stage flops on the whole bus
``repeaters``         repeater cells on the whole bus
``slack_ps``          worst predicted slack per ``CORNER_MODE`` (``slow_func``,
                      ``fast_func``, ``slow_test``, ``fast_test``); setup at slow, hold at
                      fast
``loop``              for a flit bus: ``cycles``, ``depth``, ``fits``, ``needs_depth``,
                      ``max_corridor_um``; otherwise absent
``segments``          one record per flop-to-flop segment of a planned link, below
``sink_stages``       for a broadcast, collection or balanced bus, the registers between
                      the root or source pin and each endpoint pin, by ``INST/PORT``
``wires``             every planned wire: ``id``, ``path`` (pin, grid cell centres and
                      pin, in dbu) and ``cells`` (``point``, an index into ``path``, and
                      ``master``), read back by ``--previous``
====================  ==================================================================

A segment record holds the clock assumption that the segment was checked under, so that a
check after clock tree synthesis can compare it with the built tree:

======================  ================================================================
field                   meaning
======================  ================================================================
``wire``                the planned wire (bus, balanced branch or tree edge)
``from``, ``to``        the launching and capturing register: a partition pin (bit 0) or
                        an added stage cell without its bit suffix (``bp_x_s1``), or a
                        tree node's register group (``bp_cfg_rsp_n2``)
``length_um``           wire length between the two
``common_point``        pin taken as the common point of both clock paths: the stage
                        clock's source, or a partition's branch beside its clock pin
                        (``u_tile_1_0/clk branch``)
``launch_latency_ps``   latency below the common point at launch, ``slow`` and ``fast``
                        (L, or X beside a partition pin)
``capture_latency_ps``  the same at capture
``slack_ps``            predicted slack per ``CORNER_MODE``, after the skew
                        allowance and the setup or hold margin
``clock_penalty_ps``    what the clock may cost the segment per ``CORNER_MODE``: late
                        launch less early capture latency below the common point plus
                        the skew allowance, (late - early) L + S or (late - early) X + S
                        (setup at slow, hold at fast)
``model_ps``            the delay model's own figures, underated: ``late`` and ``early``
                        data arrival from the launching clock pin, ``setup`` and ``hold``
                        of the capture flop (0 at a partition port), and ``from_point``
                        and ``to_point``, indices into the wire's ``path``
======================  ================================================================

Each wire record also has ``ends``, which Calibration reads: ``bits``, the ``source`` (``port``,
``flop``, or ``fanout`` with its buffer and stub length) and its sibling load ``extra_ff``, the
``sink`` (``port`` with its pin capacitance, ``flop`` with a count, or ``or`` with the gate), the
horizontal and vertical wire ``rc`` of the late model (kOhm and fF per um, the detour
included), ``rc_early`` of the early model, ``coupling`` (the late model's coupling share k of
each direction) and the clock slew at each corner. A
``port`` or ``fanout`` end has ``view``: ``liberty`` with the partition master as ``cell`` and
its ``port`` and ``clock`` pins, or ``stand-in`` with the stand-in flop as ``cell``.

``views`` lists the partition port ends (``INST/PORT``) timed by their partition view
(``liberty``) and those timed with the stand-in (``stand_in``).

``reset`` has ``reset_cycles`` (null without the statement), ``drain_cycles``, ``worst`` (the
buses or tree path that drain longest) and ``fits``.

``tree`` has ``degree``, ``nodes`` (each with ``name``, ``x``, ``y``, ``parent`` and
``children``), ``round_trip_cycles``, ``timeout``, ``service`` and ``endpoints``. Each endpoint
has ``inst``, ``request_stages`` (registers from the root's request pin to the endpoint's, node
split flops and edge stages together) and ``response_stages`` (from the endpoint's response pin
to the root's, edge stages and node OR flops together), so the round trip is their sum plus the
service time.

``changes`` is applied in order. Every change names the link it belongs to in ``link``.

================  ==================================  =====================================
op                fields                              effect
================  ==================================  =====================================
``remove_inst``   ``name``                            deletes an instance of the netlist
``add_net``       ``name``                            creates a net
``add_inst``      ``name``, ``master``, ``x``,        creates a cell, FIXED at ``x y`` (the
                  ``y``, ``orient``                   DEF location) with DEF orientation
``disconnect``    ``inst``, ``pin``, ``net``          disconnects the pin, which must be on
                                                      ``net`` now
``connect``       ``inst``, ``pin``, ``net``          connects the pin to the net
================  ==================================  =====================================

Every added cell is on a row site with the row's orientation, inside the die, clear of
partitions, macros, halos, placement blockages, placed components and every other added cell.
busplan checks this before writing and stops with exit code 3 if it fails.

The database fingerprint is the SHA-256 (lower-case hex) of the text made of the line
``DIEAREA X0 Y0 X1 Y1`` followed by one line ``NAME MASTER X Y ORIENT`` per component, sorted by
name in byte order, every line ending in a newline. Coordinates are DEF dbu (the location of the
placed bounding box) and ORIENT is the DEF name. An unplaced component is written as ``0 0 N``.

replay.tcl
~~~~~~~~~~

The script runs in OpenROAD with the floorplan database loaded (``read_db`` or ``read_lef`` and
``read_def``), with tcllib's ``sha256`` package available. It works in two passes:

1. Checks, with nothing changed: the database fingerprint equals ``database_sha256``, every master
   exists, every instance and net named by a change exists or is added before it, no added name
   is taken, and every ``disconnect`` pin is on its expected net. The first failure raises a Tcl
   error naming it, and the database is untouched.
2. Edits, in the order of ``changes``. Added cells are placed at their legal sites with their
   orientation and set FIXED. After the last edit every added cell is marked dont_touch (the
   odb flag that ``set_dont_touch`` sets), while their nets stay free so that hold repair can
   buffer them. The flag is set last because odb refuses to connect a dont_touch instance.

The script ends with the line ``busplan replay: N cells added, M removed, K nets added``.

route.guide
~~~~~~~~~~~

Route guides for the planned nets, in OpenROAD's guide format (read with ``read_guides``)::

    net_name
    (
    xlo ylo xhi yhi layer
    ...
    )

Each net gets one rectangle per grid cell of its corridor, on the corridor's horizontal layer for
cells entered horizontally and on its vertical layer otherwise, plus both layers at bends and
ends. Each rectangle is widened across its run by the corridor's band of two cells to either
side, in both directions at bends and ends, so the router may use every track that the corridor
counted on.

sdc/MASTER.sdc
~~~~~~~~~~~~~~

The partition SDCs with updated budgets, one for each corner (``sdc/MASTER_slow.sdc``,
``sdc/MASTER_fast.sdc``) and ``sdc/MASTER.sdc``, see Partition budgets.

report.txt
~~~~~~~~~~

One row a link, columns separated by at least one space, with a header line:

=============  =========================================================
column         contents
=============  =========================================================
link           bus name
class          bus class
length_um      corridor length, one decimal
bends          corridor bends
stages         stages on every bit
repeaters      repeaters on the bus
slow_func      worst setup slack, ps, one decimal (``-`` if not timed)
fast_func      worst hold slack, ps
slow_test      worst setup slack in test mode, ps
fast_test      worst hold slack in test mode, ps
loop           ``cycles/depth`` for a flit bus, ``-`` otherwise
status         ``closed``, ``open`` or ``kept``
reason         reason of an open link, to the end of the line
=============  =========================================================

A link left open for its credit loop or for the root's round trip is staged all the same. Its
stages, repeaters and slacks are those of its committed plan, and its cells are among the
changes of plan.json and replay.tcl. Every other open link has no cells.

The table is followed by a line for the root tree (``tree: degree 4, 5 nodes, round trip 14 <
timeout 32 (service 4)``), a line of totals (``total: 40 links, 1 open, 3280 flops, 512
repeaters``), the reset check (``reset: reset_cycles 32 > drain 14 (flit_0_0_e and
credit_0_0_e)``, or ``<=`` when it fails), the partition views (``views: 59 partition ports from
their Liberty views``, followed by the count and the instances of the ports timed with the
stand-in, if any), the planned clock (``clock: below u_root/clk_core_o, 1800.0 ps slow (sdc)
and 1202.4 ps fast (sdc x 0.668)``) and the plan's status, ``status: pass`` or ``status:
fail:`` with every failed check. ``busplan plan`` prints the same status line.

Checks after placement
~~~~~~~~~~~~~~~~~~~~~~

``tcl/check_placed.tcl`` runs in OpenROAD after the stock place step, on the database (odb)
rather than a DEF because DEF does not carry dont_touch, with the environment variable
``BUSPLAN_PLAN`` naming plan.json. Every ``add_inst`` must exist with its master, location and
orientation, FIXED and dont_touch, and every ``remove_inst`` must be gone. Connections are not
compared, because stock repair may buffer the planned nets. The script prints each difference
and fails with a Tcl error if there is any.

Checks after clock tree synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tcl/check_clock.tcl`` compares the built clock tree with the clock latency assumption. It runs
in OpenROAD on the database after clock tree synthesis, with one corner's Liberty, the SDC and
parasitics loaded, ``BUSPLAN_PLAN`` naming plan.json and ``BUSPLAN_CHECK`` the corner and mode
to check (``slow_func``, ``fast_test``). The plan's stage clock (``options.clock``) must already
be propagated when the parasitics are estimated, because ``estimate_parasitics`` gives the nets
of an ideal clock no wire at all, and the script stops otherwise. ``flow/top/check_clock_run.tcl``
makes every clock propagated first and estimates the clock nets on M6, as the tree step does.

For each segment record and each bit the script finds the clock pins of the launching and
capturing registers (the partition's clock pin for a partition port) and walks both clock paths
back to the planned common point. A common point ``u_tile_1_0/clk branch`` is the driver of the
net on the partition's clock pin, found by walking up from the pin past the padding buffers that
drive nothing else, so that it is the net that also feeds the flops beside the partition's
ports. The deepest pin that both paths share is the built common point. The built cost is

* at slow: late launch latency - early capture latency - (late - early arrival at the built
  common point),
* at fast: late capture latency - early launch latency - the same credit,

where every figure is OpenSTA's derated arrival of the stage clock's rising edge
(``report_arrival``), so that the cost is the clock's share of the check that OpenSTA makes on
the path between the two registers, its reconvergence credit included. Arrivals summed over all
clocks and paths (``arrival_max_rise``) are not used, because the generated stage clock has two
source paths through the root's view, one through each edge of ``clk_func``, and the early one
is about 500 ps shorter at the slow corner. The cost must not exceed the segment's
``clock_penalty_ps`` by more than 0.1 ps. The script lists every segment that does, worst first,
and every segment that it cannot check (a missing register or partition, no arrival of the stage
clock, a clock path that does not reach the common point, a plan without the field), and then
fails.

The script was run on the small case after the stock clock tree step. That step built no tree
(TritonCTS skips ``clk_core`` because its driver is the root's block output), and every
segment passed on the unbuffered clock net. With three BUFx2 inserted by hand into the clock of
one stage flop it failed as it must (``bit 3 clock costs 72.9 ps > planned 60.1``). On the
full-size tree of arrangement A's plan run it checked all 377 segments and found 363 over their
planned cost at the slow corner (worst 454.6 ps against 200 ps) and 287 at the fast corner
(worst 395.7 ps against 142.4 ps), because that tree (4c7561d) reached its sinks up to 3.8 ns after the ``clk_func`` edge, where
1.8 ns below the mux output was planned. Each worst figure equals the clock terms of ``report_checks -format
full_clock_expanded`` on the same pair.

Calibration
-----------

``tcl/calibrate.tcl`` compares the delay model with OpenSTA segment by segment. It runs in the
OpenSTA shell (``sta``) with ``BUSPLAN_PLAN`` naming plan.json, ``BUSPLAN_CORNER`` (``slow`` or
``fast``), ``BUSPLAN_LIBS`` the corner's Liberty files and ``BUSPLAN_WORK`` a folder for its
netlist, SPEF and report. From each wire record it builds every segment as its own chain: the
launching flop (for a partition port its view or the stand-in flop, with an unloaded copy that
gives its delay at no load), the fanout buffer and its stub, the repeaters, and the capturing
flop or OR gate and flop. A partition view is instantiated as its master with bit 0 of the port
connected, so ``BUSPLAN_LIBS`` must then hold the partitions' Liberty too. The arrival at a
partition input is read from its timing path, because the arrival property of such a pin
crashes this OpenSTA. Each wire is written to the SPEF as pi sections of at most 5 um with the RC the
model used, and the sibling load of a broadcast source as a lumped capacitance. At the slow corner
a wire takes the record's ``rc``, and the coupling share k of each span (the larger of its two
layers' ``coupling`` where it runs on both) is moved from the sections to a grounded capacitance
on the span's far node, as OpenRCX writes a straight piece. At the fast corner a wire takes
``rc_early``, all of it distributed. The fanout stub keeps its length at the larger R and C of
the late pair without the detour. The chains are timed on an ideal clock with the clock slew of
the model and ``set_timing_derate`` 0.95 and 1.05.

Only the data part is compared, because the clock terms are the same assumption on both sides
and ``tcl/check_clock.tcl`` covers them. At slow the model's late x late data arrival plus
setup must be at least OpenSTA's arrival plus setup (the period less the slack), and at fast
the model's early x early arrival less hold must be at most OpenSTA's (the hold slack). A
partition port end has no setup or hold, and a partition source counts from its flop's delay at
no load, as the model does. The script writes a table of every segment with the margin and
fails if any margin is below -0.05 ps. A routed, extracted copy of the segments was not timed.

The table gives the margins of three states of the tool: c3209e9 (stand-in flop at every port),
5966ad4 (partition views) and the commit that adds this table, which tightens the slew bound
from 1.16 s + ln(10) tau to s + ln(9) tau. The small case was run with and without its
partitions' Liberty views (``tests/cases/small/lib``), each plan made by the state it is listed
under.

==========  ======  =========  ========  ======================  ==========
case        corner  state      segments  margin min/median/max   optimistic
==========  ======  =========  ========  ======================  ==========
unit        slow    c3209e9    44        0.3 / 19.5 / 71.5 ps    0
unit        slow    this       44        0.0 / 18.2 / 68.8 ps    0
unit        fast    c3209e9    44        2.6 / 11.5 / 23.8 ps    0
unit        fast    this       44        2.6 / 11.5 / 23.8 ps    0
small       slow    c3209e9    56        4.5 / 37.1 / 65.2 ps    0
small       slow    this       52        0.1 / 33.4 / 65.6 ps    0
small       fast    c3209e9    56        6.5 / 26.0 / 45.5 ps    0
small       fast    this       52        6.7 / 26.4 / 63.8 ps    0
views       slow    5966ad4    61        2.9 / 36.8 / 83.2 ps    0
views       slow    this       59        0.0 / 32.0 / 74.2 ps    0
views       fast    5966ad4    61        6.1 / 28.3 / 47.6 ps    0
views       fast    this       59        4.6 / 25.1 / 47.6 ps    0
views       slow    3388495    74        0.8 / 34.0 / 74.2 ps    0
views       fast    3388495    74        2.1 / 28.0 / 51.5 ps    0
unit        slow    bf717e0    44        0.0 / 41.4 / 70.1 ps    0
unit        fast    bf717e0    44        2.6 / 13.9 / 20.1 ps    0
small       slow    bf717e0    54        0.0 / 34.9 / 73.8 ps    0
small       fast    bf717e0    54        4.8 / 24.4 / 37.4 ps    0
views       slow    bf717e0    79        1.3 / 41.2 / 77.3 ps    0
views       fast    bf717e0    79        5.0 / 24.2 / 43.5 ps    0
unit        slow    ceff       44        0.0 / 8.3 / 23.2 ps     0
unit        fast    ceff       44        2.6 / 13.9 / 21.1 ps    0
views       slow    ceff       70        0.3 / 26.6 / 64.9 ps    0
views       fast    ceff       70        1.9 / 28.1 / 50.1 ps    0
==========  ======  =========  ========  ======================  ==========

The rows marked ceff come from the commit that makes ``--stage-model ceff`` the default, each
plan made by that state with its default options; the small case without views was not run at
that state. The fast rows show only that the early model did not change. The late model's
margin at slow fell from a median of 41.2 to 26.6 ps on the views case, and its two smallest
margins on the unit case are segments of under 6 um into a partition port, where the wire adds
almost nothing and the cell delay matches OpenSTA's.

The ceff stage model was also compared stage by stage with OpenSTA on five routed and extracted
segments of the full-size plan run (``tests/late_gap.rs``, the worst bit of each segment at the
slow corner, no derate). The model times each segment on its routed length with its own wire RC.
It is 25.2 to 59.9 ps above OpenSTA, where the bound model was 111.8 to 168.3 ps above. Its wire
delays and load slews lie within a few ps of OpenSTA's on the long hops, and most of the margin
is the worse edge at every cell.

The early model was compared with OpenSTA in the same way at the fast corner, on the hold path of
the worst bit of six segments between stage flops (``tests/early_gap.rs``, written by
``flow/sta/segment_stages.tcl`` with ``STAGES_CORNER=fast``), and on the earliest bit of all 225
such segments of the same run. As the planner times them, on the early pair at their routed
length, the ``share`` model is 11.8 to 146.1 ps under OpenSTA (median 52.5 ps). Most of that is
the driver's slew taken as the next input slew and the factor on cell delay, about 27 and 14 ps a
segment. The model is not a lower bound of the routed wire itself, though: the bit that sets hold
is usually one with few neighbours, extracted at 0.07 to 0.22 fF/um (most under 0.15) where the
model takes 0.24 fF/um, and fed each routed layer's own RC the model is over OpenSTA on 19 of the
225 segments (by up to 31.1 ps). It stays under as planned because the early pair's resistance is about 0.6 of that of
M4 and M5, where most bits run. The ``ceff`` model stays under OpenSTA on all 225 segments, by 11.0
ps at least on each net's extracted R and C and by 18.8 ps at least (median 89.6 ps) as planned,
a median 38.4 ps under ``share``. It therefore adds hold delay, and ``share`` stays the default
until a full-size plan shows what ``ceff`` costs. The calibration gave:

==========  ======  ==========  ========  ======================  ==========
case        corner  early       segments  margin min/median/max   optimistic
==========  ======  ==========  ========  ======================  ==========
unit        fast    share       44        2.6 / 13.9 / 21.1 ps    0
unit        fast    ceff        44        0.0 / 2.5 / 14.1 ps     0
views       fast    share       70        1.9 / 28.1 / 50.1 ps    0
views       fast    ceff        70        0.4 / 5.8 / 16.3 ps     0
==========  ======  ==========  ========  ======================  ==========

On its own RC the ``ceff`` model lies within a few ps of OpenSTA, where ``share`` leaves a median
of 14 to 28 ps. Its segment at a margin of 0.0 ps is a 0.6 um wire from a flop into a partition
pin, where both sides look up the same table and the wire adds nothing. With ``ceff`` the small
case keeps 17 of 23 links closed and 184 flops but takes 542 repeaters against 431, and its plan
took 573 s against 349 s (runs/top/plan/model/early_gap.txt).

At 3388495 the partition ports are timed from their views and segments beside a partition pin
take the local latency. Neither changes the data part that the script compares. The plan has
74 segments because the two links left open for their credit loop (8 > depth 7) are now
staged.

The small case with views was also planned with ``--setup-margin 40 --hold-margin 10 --detour
1.15`` (86 segments). No segment was optimistic, with margins of 1.1 / 33.1 / 68.6 ps at slow and
5.2 / 21.1 / 36.8 ps at fast. Timed on the corridor's own RC at slow, the same chains gave 5.6 /
39.9 / 86.5 ps. The difference is what the detour adds where a route keeps to its corridor.

At bf717e0 the late model runs on the layer pair with the largest RC product and puts the coupling
share of each span at its far end, and the script's slow SPEF does the same. On the small case
that pair is M4 and M5, with k of 0.92 and 0.90. The views plan has 79 segments, with more stages
on the root tree and the reset, and six mesh links are left open. Three of them have a stretch
without row room (102.6 to 135.0 um) that no repeater spans within the 120 ps slew target or the
256 ps slew limit, and the other three are their credit partners. The slow medians rose (41.4
against 18.2 ps on the unit case). The cause was not separated, but the model keeps every driver
at its total load, while OpenSTA's effective capacitance shields more of a load that sits behind
the whole wire. Planned with ``--setup-margin 40 --hold-margin 10 --detour 1.15`` (104 segments,
16 of 23 links open), the views case had no optimistic segment either, with margins of 2.9 / 37.3
/ 65.3 ps at slow and 5.2 / 19.5 / 38.7 ps at fast.

The segments at a margin of 0.0 to 0.1 ps are short flop-driven wires (0.6 to 18 um) into a
partition pin, where the model and OpenSTA look up the same tables and the wire adds almost
nothing. Before the early cell factor was added, the
small case's fast run found one optimistic segment (``core_reset_t2``, DFFHQNx2 into INVx13 into
the partition pin, margin -4.2 ps). The first slow run also showed the port segments 8 to 12 ps
optimistic, which was a fault of the script (repeaters at the point of a stage flop were given to
the wrong segment), not of the model.

Margin against the small case
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the small case with views, busplan predicts 10 to 17 ps of setup slack on the 290 um mesh links
(no stage, two repeaters a bit) where OpenSTA after the stock place step measures 42 to 53 ps. For
``flit_0_0_e`` the terms are:

==============================================  ========  ===================================
term                                            ps        in OpenSTA on the small case
==============================================  ========  ===================================
clock below the common point, 0.1 L             40.0      no, ideal clocks
skew allowance S                                20.0      no, ideal clocks
data model against OpenSTA on the same RC       32.0      no (calibration margin)
coupling correction against ``setRC.tcl``       35.7      no (calibration on the platform RC)
setup uncertainty at the partition input        0         20.0
partition launch, budget against abstract arc   80.0      87 (83 ps at 1 fF, derated)
==============================================  ========  ===================================

These terms are those of the plan before partition views and partition branches were used. A
segment beside a partition pin now pays (late - early) X (10 ps) instead of 0.1 L, and a port
with a view takes its derated arcs and the larger of the top level's and the partition's
uncertainty in place of the budget rows.
The terms were judged one by one:

* The clock terms are real once a tree is built. The estimate L (400.5 ps slow) is below the 410 to
  820 ps that the stock tree reached on a 700 um development floorplan, and ``tcl/check_clock.tcl``
  holds the built tree to the same figure, so they stay. The small case times with ideal clocks,
  which is why its OpenSTA slack is higher.
* The skew allowance and the uncertainty are not the same term. Uncertainty is counted once per
  segment, at a partition input only as far as it exceeds the partition's own.
* The port budgets agree with the small case's abstracts (80 ps against 81 ps at no load, 60 ps
  against a setup of 60 ps). Crediting the launching partition's own uncertainty, which its
  budget check already holds, would be about 20 ps more optimistic than OpenSTA with these
  abstracts, because the flat timing charges the top level's uncertainty at the partition input
  as well. It was not done.
* The coupling correction is justified by extraction: the corridor RC of the small case (M6 and M7,
  0.0119 and 0.0125 kOhm/um, 0.259 and 0.257 fF/um) is within 2% of the routed, extracted M7
  figures of the reach runs (0.0117 kOhm/um, 0.256 fF/um), while ``setRC.tcl`` has 0.176 and 0.147
  fF/um. The small case's ``estimate_parasitics`` takes the platform's ``set_wire_rc -signal``
  figures (0.0323 kOhm/um, 0.173 fF/um), so it sees less capacitance but slower wires than the
  corridor layers, and the clock terms cover the difference.
* The slew bound was loose by 9 to 15% and was tightened, as above. It gains about 6 ps on each
  segment; on the small case with views it removes one stage from ``flit_1_1_s`` and
  ``credit_1_0_n`` (136 to 126 flops, 414 to 422 repeaters), and every link still meets setup and
  hold in OpenSTA with no busplan slack above OpenSTA's.

Note that OpenRCX writes a straight routed segment as one resistor with 92% of its capacitance on
the load node, so a routed wire delays close to R C rather than the Elmore R C / 2 of the
distributed model. The late model puts the coupling share of each span at its far end for this
reason (see Delay model). No routed, extracted copy of planned segments was timed.

Reach against the routed segments
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

busplan's reach (the one it reports through ``max_corridor_um``) was taken at several periods on
the small case's RC with ``set_clock_latency`` 0 or 100 ps on ``clk_core``, ``--skew 0`` and the
20 ps setup uncertainty of the routed runs, and set beside the routed, extracted reach of one
buffered wire (DFFHQNx2 flops, LVT repeaters, M4 and M7 at minimum pitch, 5% derate). The RVT runs
give busplan the platform's RVT cells only, the LVT runs add the LVT buffers and inverters in
place of the RVT ones.

=======  ==========  ==========  ==========  ===========  ==========  ==========
P (ps)   RVT, L 0    LVT, L 0    LVT, L 100  routed M4    routed M7   LVT / M4
=======  ==========  ==========  ==========  ===========  ==========  ==========
400      181 um      225 um      212 um      312 um       340 um      0.72
450      235 um      292 um      278 um      375 um       390 um      0.78
500      291 um      360 um      346 um      438 um       455 um      0.82
600      406 um      500 um      486 um      578 um       615 um      0.86
=======  ==========  ==========  ==========  ===========  ==========  ==========

With the looser slew bound the RVT reach was 169, 220, 273 and 381 um. busplan's reach is 14 to
28% shorter than the routed one, most at short periods. The causes were not separated. Its reach
launches from the smallest stage flop (DFFHQNx1) rather than DFFHQNx2, takes the larger R and C
of the two corridor layers, holds every wire to the planner's slew target of 120 ps, chooses from
three buffer and three inverter sizes, and takes cell delay at the total load. A link that
the owner's script stages at the routed reach can therefore get an extra stage from busplan near
a multiple of its reach, which counts against the cell-count bar.
