karratha-cts specification
==========================

karratha-cts builds the top-level clock trunk of a chip whose partitions arrive hardened with their own clock
trees. It runs in the top-level OpenROAD session after the partitions and the top-level cells are placed and
before top-level signal routing. The trunk is made of ordinary kit cells and routed clock nets in the channels
between partitions, so the rest of the stock flow (post-tree repair, routing, extraction) runs unchanged after it.
Partition internals are dont-touch and are never edited.

The work is split between four Tcl commands in namespace ``kcts`` and one C++ program, ``kcts-plan``. The
commands are loaded with ``source tcl/kcts/kcts.tcl`` in ``openroad`` (``kcts::characterize`` also runs in ``sta``).

.. list-table:: Commands
   :header-rows: 1

   * - command
     - session
     - reads
     - writes
   * - ``kcts::characterize``
     - a hardened master alone, one corner per process
     - routed netlist, SPEF, Liberty, SDC of the master
     - latency table
   * - ``kcts::export``
     - top, placed database loaded
     - database, latency tables, mode SDCs, partition views, settings
     - problem file
   * - ``kcts::plan``
     - any
     - problem file, optional earlier change list
     - change list (through ``kcts-plan``)
   * - ``kcts::replay``
     - top, placed database loaded fresh
     - change list, problem file
     - new database, latency report

Every file below is JSON with a ``format`` and a ``version`` key at the top level. A reader refuses a file whose
format it does not know or whose version is newer than its own, with an error that names the file and both
versions. Times are in ps, capacitances in fF, resistances in ohm, and lengths in um unless the key says otherwise.
Coordinates in the problem file and the change list are integers in database units (``dbu_per_um`` gives the
scale, 1000 on ASAP7) so that sites are exact. Digests are SHA-256 in lower-case hex over the file's bytes.

Errors
------

Every command checks its whole input before it writes or edits anything. An error is raised as a Tcl error
(``kcts-plan`` prints it and exits) whose message starts with ``KCTS-`` and a number, names the offending item,
and leaves the database and every input file untouched.

.. list-table:: Error codes
   :header-rows: 1

   * - code
     - raised by
     - cause
   * - KCTS-1
     - all
     - missing or unreadable file, unknown option, missing option
   * - KCTS-2
     - all
     - unknown format or newer version of an input file, malformed JSON, missing key
   * - KCTS-3
     - characterize
     - no clock entry pin, no register behind it, more than one clock on the entry, or more than one corner
       loaded
   * - KCTS-10
     - export
     - partition instance turned (orientation other than N, FN, FS or S) or not placed
   * - KCTS-11
     - export
     - latency tables of one master disagree in digest between corners, or a corner is missing
   * - KCTS-12
     - export
     - a mode SDC refers to a corner that has no latency table, or a master has no table
   * - KCTS-13
     - export
     - latency table digest does not match the netlist, SPEF or Liberty that the session has loaded
   * - KCTS-20
     - plan
     - no feasible plan (for example an entry that no channel reaches); the message names the entry
   * - KCTS-30
     - replay
     - fingerprint of the database or of a master's views differs from the change list's
   * - KCTS-31
     - replay
     - an item of the change list refers to a missing cell, pin, net, master or site, or a site is occupied
   * - KCTS-32
     - replay
     - clock sense at an entry differs from that of the start database (odd number of added inversions)
   * - KCTS-33
     - replay
     - an edit, the legaliser or the router failed, the router left violations, or a timing session of the start
       database failed; the input database file is unchanged

Commands
--------

kcts::characterize
~~~~~~~~~~~~~~~~~~

::

   kcts::characterize -master NAME -corner CORNER -verilog FILE -spef FILE -liberty FILES
                      -sdc FILE -out FILE [-clock_pin clk] [-slews LIST]

Run in a fresh ``sta`` or ``openroad`` process with exactly one corner (in ``openroad`` the technology and cell
LEFs are read first). It links the master, reads the SPEF, propagates the clock, and for each entry slew
(``-slews``, default five values from the sharpest output slew of the master's own clock buffers to the SDC's clock
transition limit) sets that input transition on the clock pin and records
the arrival at every register and memory clock pin for the rising and the falling entry edge. For each output
port it records the window of the registers in its fan-in that launch a path to it, and for each input port the
window of the registers in its fan-out that capture from it. It also records the entry pin capacitance, the
smallest pulse width that any register or memory of the master demands, and the digests.

kcts::export
~~~~~~~~~~~~

::

   kcts::export -out FILE -latency FILES -modes {MODE SDC ...} -views {CORNER {LIB ...} ...}
                -liberty {CORNER {LIB ...} ...} -settings FILE [-layers {M4 M5 M6}] [-halo UM]
                [-sources {MASTER {CORNER {NETLIST SPEF LIB ...} ...} ...}] [-trunk_rc {LAYER {R C} ...}]

Run on the placed top database. It writes the problem file below. It reads the clock structure of every mode from
the SDC with ``kcts`` running a separate ``sta`` process for each mode and corner (the top netlist with the
partition views, ideal clocks), because with several corners in one session a divided clock takes the slow
corner's latency up to its divider at the fast corner too. Those processes give the timing section. Export refuses a
turned or unplaced instance (KCTS-10), mixed or missing corners (KCTS-11, KCTS-12) and a stale table (KCTS-13).
A table's Liberty digest is compared with ``-liberty`` of its corner, unless ``-sources`` names the files that
the master was characterised with (a master hardened with its own set of threshold voltages). With ``-sources``
the table's netlist and SPEF digests are checked too. The session must have the layers' R and C set (the
platform's ``setRC.tcl``), or export stops with KCTS-1. The session's figures suit signal wires among their
neighbours. The trunk's wires are spaced out by their rule and run in channels with few neighbours, so
``-trunk_rc`` gives their own R (ohm/um) and C (fF/um) for the named layers, at every corner. The test chip's
flow passes the figures that extraction gives for the trunk of the routed a1 chip (M4 17.6 ohm/um and
0.0997 fF/um, M5 18.5 ohm/um and 0.0942 fF/um, against the platform's 20.3 and 0.189, 19.3 and 0.172),
fitted by ``flow/top/rc_fit.py`` and kept in ``flow/top/trunk_rc.tcl``. Each via layer's resistance comes from the session.

The clock nets of the problem are the nets that carry a clock in some mode, plus every output net of the divider.
The test chip's SDCs create the divided clock on the bypass mux after the divider, so the timer puts no clock on
the divider's own output (``u_div/QN``), and without this rule its net would be missing. Each mode also gets the
slew of its root, which the timer takes from the SDC's ``set_input_transition`` (or driving cell) on the root
port. Both test-chip SDCs set 20 ps.

The settings file is written by the user. In the test chip's flow it is derived from the baseline's judged
figures (skew target 70 % and insertion cap 105 % of the baseline's, each mode and corner).

.. list-table:: Settings file (``kcts-settings``, version 1)
   :header-rows: 1

   * - key
     - meaning
   * - ``max_transition_ps``, ``max_capacitance_ff``
     - clock net limits (no looser than the kit's)
   * - ``derate``
     - ``{"early": 0.95, "late": 1.05}``
   * - ``hold_margin_ps``
     - margin kept on cross-partition hold pairs
   * - ``tolerance_ps``
     - largest accepted error of an entry against its target
   * - ``skew_target_ps``
     - ``{MODE: {CORNER: ps}}``, the worst cross-partition skew to reach
   * - ``insertion_cap_ps``
     - ``{MODE: {CORNER: ps}}``, the largest root-to-register arrival allowed
   * - ``entry_slew_ps``
     - ``[low, high]``, the window kept at every partition entry

kcts::plan and kcts-plan
~~~~~~~~~~~~~~~~~~~~~~~~

::

   kcts::plan -problem FILE -out FILE [-previous FILE] [-threads N]
   kcts-plan --problem FILE --out FILE [--previous FILE] [--threads N] [--report FILE]

``kcts::plan`` runs ``kcts-plan`` (found next to the Tcl files under ``build/planner`` or on ``PATH``) and prints
its summary. ``kcts-plan`` exits with 0 after a plan, 1 when no feasible plan exists (KCTS-20) and 2 on bad input.
With ``--previous`` (a netlist drop) it keeps the trunk of the earlier change list with every cell on its master
and site, and re-pads only the edges above sinks whose targets the new latency tables move (see Re-planning after a
netlist drop). ``--report`` writes a plain-text summary.

kcts::replay
~~~~~~~~~~~~

::

   kcts::replay -changes FILE -problem FILE -out ODB -report FILE [-modes {MODE SDC ...}]
                [-liberty {CORNER {LIB ...} ...}] [-rcx_rules FILE] [-plain_nets NETS]

Run in a session that has just read the placed database (not the one that export ran in). Replay recomputes the
fingerprint and checks every item of the change list against the database before the first edit. It then creates the
cells and nets, moves the listed clock cells, legalizes the new cells with every other cell locked, marks the trunk
dont-touch, makes the new cells FIRM so that later legalization leaves them under their routes, sets the
non-default rule on every trunk net, and routes the clock nets (global route, then detailed route of those nets
only). It compares the clock sense of every entry in every mode with the start database and refuses a change
(KCTS-32) before writing. It writes the database to ``-out``, which must not exist yet, and never to the file that
was read. After a failure during editing the session is rolled back.

A moved clock cell can land far from the drivers of its inputs that carry no clock, such as a bypass mux's
selects. The timer gives a cell's output the worst slew over all its input arcs, so a slow select slows the clock
through the mux even where case analysis holds the select constant. On a1 the moved bypass mux read 33.5 ps at its
output against 18.4 ps from its clock input, and the divided clock's entries arrived 5 to 11 ps behind their plan.
Replay therefore buffers every input of a moved cell that is on no clock net of the start netlist or of the change
list and whose driver (a cell's output pin, or a port) lies more than 50 um from the input pin, measured as the
Manhattan distance between the pins' centres. It inserts ceil(distance / 80 um) buffers of the narrowest buffer
among the problem's candidate cells (the first listed on a tie). The first stands at the moved cell's pin and the
others at equal steps along an L-shaped way towards the driver, horizontal leg first, or vertical leg first where
that point lies inside a partition. Where both lie inside one, the buffer goes to the nearest point within 40 um
along either way that lies outside every partition. The driver's net keeps its other loads and feeds the farthest
buffer, each buffer drives the next one towards the cell on a net of its own, and the nearest drives the cell's
pin. The buffers are named ``kcts_sel_N`` and their output nets ``kcts_sel_N_net``. They are legalized with the
trunk's cells but are neither dont-touch nor FIRM, and the latency report lists them under ``select_repeaters``.

Finally replay times each mode and corner in its own ``sta`` process and writes the latency report. The trunk's
nets are the only routed nets at this point, and their detailed routes are extracted with OpenRCX using
``-rcx_rules`` (the ORFS variable ``RCX_RULES`` when the option is not given, which is the platform's
``rcx_patterns.rules`` in the top flow). Every other net, the clock nets of the start netlist that the change list
leaves alone included, is estimated from placement with the session's wire RC. Each timing process reads the
placement estimate first and the extraction second, so the extracted parasitics replace the estimate on the trunk
nets. The extraction has one process corner, so both timing corners start from the same trunk parasitics, as they
do in the top flow after routing. Extraction leaves its results in the block, so the database is written before it.

The trunk is routed before any signal net, so its extraction sees no neighbours. On the a1 trunk it read about
0.073 fF/um on M4, against 0.0997 fF/um fitted on routed chips, and up to 46 % less than extraction of the same net
in the routed chip (``kcts_7_net0``, 115 um: 8.5 fF alone, 10.7 fF in the chip). Replay then put every entry 8 to
10 ps before the chip and before the plan, whose wire figures were taken from routed chips. Replay therefore raises the capacitance of each trunk net to
what the problem's wire figures give for its detailed route, each segment at the figure of the lowest trunk layer
of its direction at that corner, as the planner counts it. Every capacitance of the net in the SPEF is scaled by
the same factor, and a net whose extraction already exceeds the figure keeps it. The resistance stays as
extracted. So replay measures how well the routed trunk carries out the plan, with neighbours as the wire figures
expect them, and the judge's extraction of the routed chip shows what the actual neighbours add.
Without rules from either source the trunk is estimated on its global routes instead, replay prints that it does
so, and the report's ``parasitics`` key says ``estimated``. The Tcl tests of the tiny case run this way unless
``RCX_RULES`` is set in their environment.

The global router's maze stage can stop with GRT-0183 (heap underflow) on a trunk net with the rule, seen on a1
where three trunk nets share one channel beside the coders' entries, and it cannot route again in the same
session. Replay then fails with KCTS-33 and names the net. ``-plain_nets`` lists change-list nets to route without
the rule, and the top flow's trunk stage replays in a fresh session with each net so named added, up to three
times.

The trunk's global routes stay in the database as guides. A flow that routes the whole top afterwards must put
them back after its own global routing, because the global router gives the clock layers only to clock nets that
reach no register, and would otherwise move every trunk net that ends at an entry or a register to the lowest
signal layers. The top flow does this for every dont-touch net whose pins all still lie under a guide on their own layer.

File formats
------------

Fingerprint
~~~~~~~~~~~

The fingerprint ties a change list to the database and views it was planned for. It is the SHA-256 of a text of
one line per item, sorted bytewise, each line ending in a newline. Fields are separated by one space, and
coordinates are DBU integers.

.. list-table:: Fingerprint lines
   :header-rows: 1

   * - line
     - items
   * - ``die X0 Y0 X1 Y1``
     - the die area
   * - ``inst NAME MASTER X Y ORIENT``
     - every partition instance (origin and orientation as placed)
   * - ``cell NAME MASTER X Y ORIENT``
     - every top-level cell on a clock net of the start netlist (test mux, divider, bypass mux, gates)
   * - ``net NAME PIN PIN ...``
     - every clock net of the start netlist, pins as ``inst/pin`` or a port name, sorted
   * - ``master NAME CORNER LATENCY VIEW``
     - digest of each master's latency table and of its timing view at each corner

Latency table (``kcts-latency``, version 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One file per master and corner. Mirroring does not change it, because netlist and parasitics are the master's.
An arrival is measured from the entry pin to a register or memory clock pin, for the entry edge named (``rise`` or
``fall``), with the entry slew of the same index in ``slews_ps``, by max analysis without derate. A window is ``[min, max]``, and the sink window
adds the mean as ``[min, mean, max]``.

.. list-table::
   :header-rows: 1

   * - key
     - meaning
   * - ``master``, ``corner``, ``clock_pin``
     - master name, corner name (``slow`` or ``fast``), clock entry pin
   * - ``slews_ps``
     - entry slews swept, ascending, at least five
   * - ``entry_cap_ff``
     - ``{"rise": c, "fall": c}``, entry pin capacitance (the timer gives one figure, the larger of the two, which
       is written for both)
   * - ``pulse_width_ps``
     - ``{"high": w, "low": w}``, the narrowest entry pulse that every register and memory accepts, worst over
       the slew sweep (half the period minus the worst pulse-width slack)
   * - ``sinks``
     - ``{"count": n, "rise": [[min, mean, max], ...], "fall": [...]}``, one triple per slew, over every register
       and memory clock pin
   * - ``ports``
     - list of ``{"name", "direction", "registers", "rise": [[min, max], ...], "fall": [...]}``, one entry per port
       bit that has a register behind it (launching registers for an output, capturing registers for an input)
   * - ``digests``
     - ``{"netlist", "spef", "liberty", "sdc"}``, where ``liberty`` is the digest of the sorted list of the Liberty
       files' digests, each followed by a newline

The planner forms skew constraints between port pins joined by a top-level path, never between whole port groups,
because a group's window counts register pairs that no path joins and gives a false floor.

Problem file (``kcts-problem``, version 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - key
     - meaning
   * - ``design``, ``dbu_per_um``
     - top module, database units per um
   * - ``fingerprint``
     - ``{"digest": hex, "lines": [...], "files": {...}}``, the fingerprint, its text lines and the paths of the
       latency tables and views it covers, so that replay can digest them again
   * - ``corners``
     - corner names, for example ``["slow", "fast"]``
   * - ``geometry``
     - see below
   * - ``library``
     - see below
   * - ``modes``
     - see below
   * - ``clock_cells``, ``clock_nets``, ``sinks``
     - the clock network of the start netlist, see below
   * - ``partitions``
     - list of ``{"instance", "master", "origin", "orient", "bbox"}``
   * - ``masters``
     - ``{MASTER: {CORNER: latency table}}``, the tables inline
   * - ``timing``
     - see below
   * - ``settings``
     - the settings file, inline

.. list-table:: ``geometry``
   :header-rows: 1

   * - key
     - meaning
   * - ``die``, ``core``
     - ``[x0, y0, x1, y1]``
   * - ``site``
     - ``{"name", "width", "height"}``
   * - ``rows``
     - list of ``{"origin": [x, y], "orient", "count"}``, sites in x from the origin
   * - ``routing_obstacles``
     - list of ``{"rect", "source", "layer"}``. Partition outlines and routing blockages. Wires may not cross
       them.
   * - ``placement_obstacles``
     - list of ``{"rect", "source"}``. Partition halos, placement blockages, SRAM keep-outs and the outlines of
       placed top-level cells. Cells may not overlap them, wires may.
   * - ``vias``
     - list of ``{"name", "below", "above", "r_ohm": {CORNER: r}}``, the via layers from the cells' pin layer up
       to the highest trunk layer with the resistance of one cut. Optional (without it via stacks count as no
       resistance).
   * - ``layers``
     - list of ``{"name", "direction", "r_ohm_per_um": {CORNER: r}, "c_ff_per_um": {CORNER: c}}``, the layers
       allowed for the trunk, listed from the lowest, with the non-default rule applied
   * - ``ndr``
     - ``{"name", "width_multiplier", "spacing_multiplier"}``. On ASAP7 the rule doubles the spacing only,
       because the kit's width tables allow no width between the minimum and five times it on M4 to M7.

.. list-table:: ``library``
   :header-rows: 1

   * - key
     - meaning
   * - ``liberty``
     - ``{CORNER: [path, ...]}``, Liberty files (gzip allowed) that hold the candidate cells
   * - ``cells``
     - list of ``{"name", "role", "vt", "width_sites", "input", "output"}``, role ``buffer``, ``inverter`` or
       ``delay``. Delays, slews, capacitances and limits come from the Liberty files.

.. list-table:: ``modes`` (one entry per mode)
   :header-rows: 1

   * - key
     - meaning
   * - ``name``, ``sdc``, ``sdc_digest``
     - mode name (``func``, ``test``), SDC path and digest
   * - ``root``
     - the clock port that drives the trunk in this mode
   * - ``root_slew_ps``
     - slew at ``root`` as the mode's SDC gives it, the larger of the rising and falling values, and 0 when the
       SDC sets neither an input transition nor a driving cell on the port. The key is required although the
       version stays 1, and a reader refuses a problem without it (KCTS-2).
   * - ``case_values``
     - ``{PORT: 0 or 1}``
   * - ``clocks``
     - list of ``{"name", "source", "period_ps", "master", "divide_by", "combinational"}``

.. list-table:: Clock network of the start netlist
   :header-rows: 1

   * - key
     - meaning
   * - ``clock_cells``
     - list of ``{"name", "master", "origin", "orient", "role", "movable", "pins": [{"name", "direction",
       "net"}], "inverting"}``, role ``test_mux``, ``divider``, ``bypass_mux``, ``gate`` or ``buffer``.
       ``inverting`` gives the unateness of the clock arc, and for the divider whether its output pin is QN.
       Each pin also carries its ``location``.
   * - ``clock_nets``
     - list of ``{"name", "driver", "loads"}``, pins as ``inst/pin`` or port names. Every net that carries a
       clock in some mode, and every output net of the divider.
   * - ``ports``
     - list of ``{"name", "location", "layer"}``, the clock ports (optional, version 1 readers accept its absence)
   * - ``sinks``
     - list of ``{"pin", "kind", "instance", "net", "location", "side", "layer", "cap_ff": {CORNER: c},
       "modes": {MODE: {"clock", "sense"}}}``. ``kind`` is ``entry`` (a partition clock pin) or ``register``
       (a top-level register or memory). ``side`` (``N``, ``S``, ``E``, ``W``) is the partition edge that the pin
       faces after the instance's orientation. ``sense`` is ``positive`` or ``negative`` as STA gives it on the
       start database.

.. list-table:: ``timing``
   :header-rows: 1

   * - key
     - meaning
   * - ``pairs``
     - list of ``{"mode", "corner", "from", "to", "setup_ps", "hold_ps"}``, for every output pin of one
       instance (or top-level register clock pin) that reaches an input pin of another instance (or top-level
       register), the worst setup and hold slack with every entry at an ideal arrival of 0, timed from the
       partitions' views without derate
   * - ``top_registers``
     - list of top-level register pins with their worst setup and hold slack, in the same form

With ideal clocks OpenSTA clocks every register at 0, the partitions' own registers included, so it takes each
view's clock tree path delay off the launch and off the capture. Export puts those delays back, so that the
slacks hold with the entries at 0: for setup it subtracts the launch view's ``max_clock_tree_path`` and adds the
capture view's ``min_clock_tree_path``, and for hold it adds the launch's minimum and subtracts the capture's
maximum (rising values, 0 at a top-level register). Without this the a1 pairs from the top's reset synchroniser
into an ``imgpipe`` read 248 ps too tight and a pipeline into a coder 150 ps too loose, and the planner spent useful
skew on setup misses that flat timing does not have.

With entry arrivals ``A_from`` and ``A_to`` the planner takes the setup slack of a pair as
``setup_ps + A_to - A_from`` and its hold slack as ``hold_ps - (A_to - A_from)``, then subtracts the derate on the
part of the trunk that the two branches do not share, once the topology is fixed.

Change list (``kcts-changes``, version 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - key
     - meaning
   * - ``design``, ``fingerprint``
     - top module and the fingerprint digest of the problem it was planned for
   * - ``problem_digest``
     - digest of the problem file
   * - ``ndr``
     - ``{"name", "width_multiplier", "spacing_multiplier", "min_layer", "max_layer"}``
   * - ``cells``
     - list of ``{"name", "master", "origin": [x, y], "orient"}``, new cells at legal sites
   * - ``moves``
     - list of ``{"cell", "origin", "orient"}``, existing top-level clock cells to move
   * - ``disconnect``
     - list of pins (``inst/pin``) to take off their clock net before any connection is made
   * - ``nets``
     - list of ``{"name", "new", "driver", "loads", "route", "length_um"}``. ``new`` is false for a net of the
       start netlist that gains loads (``loads`` then lists only the added pins). ``route`` is the planned
       Manhattan path as a list of ``[x, y]`` points from the driver, and ``length_um`` its length including the
       pin stubs.
   * - ``predicted``
     - list of ``{"pin", "mode", "corner", "edge", "target_ps", "arrival_ps", "slew_ps"}``, one entry per entry pin
       and top-level register, mode, corner and edge. A sink is balanced on its active edge, the one that clocks its
       registers (``rise`` unless its sense is negative). The other edge's target is its arrival less the active
       edge's error, so both rows of a sink carry one error
   * - ``flagged``
     - list of ``{"pin", "mode", "corner", "error_ps", "reason"}``, every entry planned more than the tolerance
       less 1.5 ps from its target (replay's timing moves a row by up to about that against its clock's offset,
       so a row planned at the edge of the tolerance leaves it with a reason), and of
       ``{"pin", "to", "mode", "corner", "error_ps", "reason"}`` for every pin pair above the skew target (``pin``
       launches) or below its hold margin, and every entry flagged ``slew_floor`` by the rule of the planning section
   * - ``summary``
     - ``{"cells", "cell_area_um2", "wire_um", "floor_ps", "skew_ps", "insertion_ps", "runtime_s"}``, where
       ``floor_ps``, ``skew_ps`` and ``insertion_ps`` are ``{MODE: {CORNER: ps}}``

Reasons are ``corner_conflict``, ``mode_conflict``, ``channel_capacity``, ``slew_floor``, ``scheduled_offset``,
``legalisation_shift``, ``hold_margin`` (a pair that was below its hold margin before the trunk), ``derate_hold``
and, in the latency report only, ``slew_window``, ``route_length``, ``route_resistance`` and ``unexplained``. ``derate_hold`` is given to
a pair that was at or above its hold margin before the trunk, whose hold slack with the planned arrivals
(``hold_ps - (A_to - A_from)``) is still at or above the margin, and which falls below it only once the derate on
the unshared part of its two branches is subtracted. A pair below the margin before the trunk keeps
``hold_margin``.

The planner pads branches with cells only and never with a wire detour, because replay hands each two-pin net to
the global router, which takes the shortest route in the channels. Each net's planned length is the length of its
A* route, and replay compares the routed length with it.

Latency report (``kcts-latency-report``, version 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - key
     - meaning
   * - ``design``, ``changes_digest``
     - top module, digest of the change list replayed
   * - ``parasitics``
     - ``extracted`` when the trunk nets were timed on their OpenRCX extraction, raised to the wire figures as
       described under kcts::replay, ``estimated`` when on their
       global routes (see kcts::replay)
   * - ``entries``
     - list of ``{"pin", "mode", "corner", "edge", "target_ps", "planned_ps", "achieved_ps", "error_ps",
       "balance_error_ps", "slew_ps", "in_tolerance", "reason"}``
   * - ``nets``
     - list of ``{"name", "planned_um", "routed_um", "resistance_ohm", "wire_ohm"}``. ``resistance_ohm`` is the
       sum of the net's extracted resistors (null when the parasitics are estimated), and ``wire_ohm`` gives for
       each corner the wire resistance that the problem's figures give its routed wire, as described below.
       Earlier version 4 reports had neither key.
   * - ``select_repeaters``
     - list of ``{"name", "master", "net", "pin", "origin"}``, one for each buffer that replay put on an input of a
       moved cell (see kcts::replay): the buffer, its master, the driver's net that its chain was inserted on,
       the moved cell's pin that its chain serves, and its legalized origin in DBU. Empty when no input needed one. Version 3 had no such key.
   * - ``summary``
     - ``{MODE: {CORNER: {"entries", "out_of_tolerance", "unexplained", "worst_error_ps",
       "worst_balance_error_ps", "offset_ps": {CLOCK: {EDGE: ps}}, "spread_ps"}}}``

There is one entry for every row of the change list's ``predicted`` list. ``achieved_ps`` and ``slew_ps`` are the
arrival and slew of that edge at the pin in replay's timing, and ``error_ps`` is the achieved arrival less the
target. Pins driven by a trunk cell (a new cell of the change list) share the trunk's first stages, and a
difference between the planner's wire model and replay's timing there moves them all alike. The pins of a divided
clock share the divider as well, and its model error moves them alike but not the others. That common offset is
the median, over those pins, of the achieved less the planned arrival, for each mode, corner, edge and clock (the
clock is the one the problem's ``sinks`` give the pin in that mode, and the median of an even count is the mean of
the two middle values). ``balance_error_ps`` is ``error_ps`` less the offset of its pin's clock (pins not driven by
a trunk cell get no offset). For example, if every entry of the functional mode at the slow corner arrives 13 ps
after its plan, the offset is 13 ps and no entry is out of balance. If the core clock's pins arrive 2.7 ps early
and the divided clock's 0.6 ps late, each group is judged against its own offset. Version 2 took one offset over
every clock.

An entry is out of balance when the magnitude of its balance error is above ``tolerance_ps``. The entry slew
window of the settings (``entry_slew_ps``, bounds included) is held at every partition entry pin (a sink of kind
``entry``) at the corner named ``slow``, or at every corner when the problem has no corner of that name. It is not
held at the fast corner, because the entry stages are sized at the slow corner and the same wires give slews 10 to
50 % lower at the fast one, which no window in ps covers at both. Top-level registers have no window.

Every entry out of tolerance gets exactly one reason, the first of these rules that applies, and an entry to which
none applies is in tolerance (``in_tolerance`` true, ``reason`` empty):

.. list-table:: Reasons in the latency report
   :header-rows: 1

   * - order
     - reason
     - rule
   * - 1
     - ``unexplained``
     - no arrival of that edge reaches the pin (``achieved_ps``, ``error_ps`` and ``balance_error_ps`` are null)
   * - 2
     - ``slew_window``
     - the window holds at the entry and its slew lies outside it, whatever its balance
   * - 3
     - the flag's reason
     - the entry is out of balance and the change list's ``flagged`` list has an entry flag (one without ``to``)
       for its pin, mode and corner. Pair flags never give an entry its reason.
   * - 4
     - ``route_length``, ``route_resistance``, ``legalisation_shift``
     - the entry is out of balance and the walk below finds a cause
   * - 5
     - ``unexplained``
     - the entry is out of balance and none of the above applies

The walk starts at the entry's pin and looks at the change-list net that has the pin among its loads. If that
net's routed length differs from its ``length_um`` by more than 2 um and by more than 10 % of ``length_um``, and
the net is longer for a positive balance error or shorter for a negative one, the reason is ``route_length``.
Otherwise, if the balance error is positive and the net's ``resistance_ohm`` exceeds its ``wire_ohm`` at the
row's corner by more than 200 ohm and by more than 10 % of ``wire_ohm``, the reason is ``route_resistance``.
Otherwise, if the net's driver is a new cell that legalisation moved from its planned site, the reason is
``legalisation_shift``. Otherwise the walk goes on from that cell's input pin. It ends at a pin that no
change-list net reaches, or after the length and resistance checks of a net whose driver is not a new cell. For example, with a tolerance of 3 ps,
an entry 1 ps off its balance whose slow-corner slew is 53.7 ps against a window of 20 to 45 ps is out of
tolerance with reason ``slew_window``, and an entry 4 ps late behind a net routed 12 um longer than its planned 60
um gets ``route_length``.

The wire resistance of a net is what the planner's model would give its routed wire. Each direction's routed
length is taken at the ``r_ohm_per_um`` of the lowest trunk layer of that direction, and every pin of the net adds
the problem's vias from its layer (a sink's or port's own, otherwise the bottom of the via list) up to the lowest
trunk layer. The rule is there because the router can keep a net at its planned length and still step it down
round the via stacks of the power grid. On the a2 trunk ``kcts_43_net0`` (103 um) left its M4 track at
y = 98.604 um for 0.25 um on M2 every 5.4 um (x = 250.9, 256.3 and 261.7 um), the pitch of the top's M6 straps,
and extracted at 2244.6 ohm against a wire resistance of 1919.2 ohm. That put ``g_pipe3`` 3.6 to 4.7 ps late
against its balance. On the a1 and a2 trunk nets over 10 um the excess over the wire resistance has a median of
5.5 % and stays under 10 % on 46 of 56 nets. At the 5 to 10 fF of a long trunk net, 200 ohm is 1 to 2 ps. Only
three of those nets pass both bounds (``kcts_9_net1`` on a1 with 207 ohm, ``kcts_16_net0`` and ``kcts_43_net0``
on a2 with 293 and 325 ohm). The rule holds only for late rows, because extra resistance cannot make a row early.

In the summary, ``entries`` counts the rows of a mode and corner (both edges), ``out_of_tolerance`` those of them
out of tolerance, and ``unexplained`` those whose reason is ``unexplained``, which are counted in
``out_of_tolerance`` as well. ``worst_error_ps`` and ``worst_balance_error_ps`` are the largest magnitudes over the
rows that have an arrival, and ``spread_ps`` is the largest difference between two achieved arrivals of the same
edge.

An unexplained row is a miss of the tool. The top flow's trunk stage (``flow/top/cts_trunk.sh``) fails after replay
has written the database and the report when any row is unexplained, or when the report's summary counts disagree
with its rows. Setting ``KCTS_ALLOW_UNEXPLAINED=1`` in the environment lets the stage pass with the rows printed.

Figures file (``kcts-figures``, version 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The judge writes one file for each flow, mode and corner. Every figure is defined in the Measurement section.

.. list-table::
   :header-rows: 1

   * - key
     - meaning
   * - ``design``, ``flow``, ``mode``, ``corner``
     - top module, ``baseline``, ``stockwires`` or ``trunk``, mode, corner
   * - ``inputs``
     - ``{FILE: digest}`` for every netlist, SPEF and SDC read
   * - ``skew``
     - ``{"worst_ps", "launch", "capture", "pairs": [{"launch_instance", "capture_instance", "worst_ps"}],
       "paths"}``
   * - ``clock_transition``
     - ``{"limit_ps", "worst_ps", "violations", "worst_pin"}``
   * - ``clock_capacitance``
     - ``{"limit_ff", "worst_ff", "violations", "worst_net"}``
   * - ``pulse_width``
     - ``{"worst_slack_ps", "violations", "worst_pin"}``
   * - ``hold_cross``
     - ``{"worst_ps", "violations", "endpoints"}``
   * - ``setup_cross``
     - ``{"wns_ps", "tns_ps", "endpoints"}``
   * - ``chip``
     - ``{"wns_ps", "tns_ps", "hold_wns_ps", "from", "to"}``, with the start and end pins of the worst setup path
   * - ``insertion``
     - ``{"max_ps", "pin"}``
   * - ``clock_cells``
     - ``{"count", "area_um2", "top_count", "top_area_um2"}``

A comparison of the baseline's and the trunk's figures files (``kcts-bars``, version 1, keys ``design`` and
``bars``) lists every bar with ``{"figure", "mode", "corner", "baseline", "from", "trunk", "limit", "met"}``. The
figure names are ``skew``, ``clock_transition``, ``clock_capacitance``, ``pulse_width``, ``hold_cross``,
``setup_cross_tns``, ``insertion`` and ``clock_cell_area``. ``from`` names the flow whose figure is in
``baseline``. It is always ``baseline``, except for the skew bar when a comparison baseline is given
(``compare.tcl -comparison DIR``, the ``stockwires`` flow of the top flow): the skew bar then holds against the
lower of the two skews at each mode and corner, and every other bar against the baseline.

Planning
--------

The planner works in ten steps. Steps 1 and 8 are repeated once the topology is known.

1. Targets. For each mode and corner the entry arrival ``A_i`` of every instance is chosen by minimax over the
   pin-pair windows. For a path from output pin ``p`` of instance ``i`` to input pin ``q`` of instance ``j``, the
   register skew lies between ``A_j + min L_q - A_i - max L_p`` and ``A_j + max L_q - A_i - min L_p``. The
   largest magnitude over all pairs is minimised by binary search on the bound with Bellman-Ford on the
   difference constraints. The bound found is the floor, the smallest worst skew that any trunk can give with these
   partitions. ``L`` is read from the latency table at the planned entry slew.
2. Channel graph. The core is rasterised at about one row height. A node is open to wires unless a routing obstacle
   covers it and open to cells unless a placement obstacle covers it. Each entry pin reaches the graph through a
   stub across its halo. Routes are found by A* with the trunk layer's delay per um as cost.
3. Topology. Sinks are merged bottom-up. The pair whose merge costs the least wire and padding is merged first, at
   the point of the channel graph where both can be balanced. Divided-clock sinks form their own subtree, which
   meets the core subtree at the divider.
4. Buffering. Each edge gets repeaters at the spacing that gives the least delay for its length (the
   bi-partition four-branch H-like tree clock synthesis paper, section 3.2.1, long-path buffer insertion), from a table built from the
   library. No stage drives more than the slow corner's slew limit allows.
5. Two-corner fit. Each branch is padded with the mix of RVT cells, LVT cells and delay cells that adds the least
   delay while the complete skew of every connected pin pair, both residuals included, stays within the target at
   each corner. No padding may lift any entry's arrival plus its master's largest internal latency (at the planned
   slew), or a top-level register's arrival, above the insertion cap. What cannot be fitted is kept as skew and
   reported as a corner conflict.
6. Modes. The bypass leg is padded against the divider's clock-to-output at each corner. Sinks seen in one mode
   only are balanced in that mode.
7. Parity and pulse width. The trunk adds an even number of inversions between any two pins of the start netlist,
   so every entry keeps its start sense in every mode. The divider's inversion is never corrected. Rising and
   falling arrivals are tracked separately, and the high and low pulse at every entry is checked against the
   master's demand at both corners.
8. Scheduling by slack. Away from the minimax point, an offset adds to the measured skew, so useful skew is spent
   only from what the target leaves above the floor and the residuals. Within that, the total negative setup slack
   over all pairs is brought as close to zero as possible by a small linear programme. Hold constraints include
   the derate on the unshared trunk and are soft: a pair already below its margin is only kept from getting worse,
   and is listed.
9. Legalisation. Each new cell goes to the free legal site nearest its planned point, on the free space of the
   channel kept as Manhattan rectangles. Delays are recomputed at the real positions, and branches whose error
   grew past the tolerance are padded again. Pair skews are checked as in step 5.
10. Self-check. The planner times its own result with the same model and lists every entry outside the tolerance
    less 1.5 ps, and every pin pair above the target, with its reason.

An entry's own launch is chosen so that both edges of its slew lie inside the entry slew window at every corner
where the window holds, each edge timed from its own input slew. If no buffer can do that, the delay cells may
launch the entry, and if no cell within the capacitance and slew limits can, the launches that miss the window
least stay on the menu. An entry whose planned slew on either edge lies outside the window at such a corner is
flagged ``slew_floor``, whether or not it is within tolerance.

Every realisation of the trunk is repaired electrically before it is judged. A net above the clock transition
limit or the capacitance limit gets another repeater on the edge with the most wire below it. A repeater planned
where cells are blocked slides along the route to the nearest free site, so a new repeater is kept only if it
shortens the longest wire of its edge between two of its cells or its ends. Where it does not, and that wire is
longer than one repeater drives within the limit at the slow corner, the repeater is taken off again, the edge
keeps the repeaters it has, the notes of the planner's printed summary name the wire ("no free site splits the N
um of wire to PIN", or "to a merge point" for an edge that ends at one), and every entry out of tolerance without an earlier reason is flagged ``channel_capacity``. Before this
rule a probe with cells blocked over 180 um of a 200 um channel piled 130 repeaters on the two sides of the
stretch and put the entries 1.6 to 2.3 ns late against a 1 ns cap. Then, wherever it
costs no insertion beyond the cap, every net is brought to 85 % of the transition limit and every entry into its
window. The margin is for what the model leaves out. On an earlier a1 run the chip read 67.8 ps at the end of a
trunk net that the plan had at 60.9 ps, because of coupling to neighbours and the spacing rule that global
routing drops on congested nets. The master swaps that finish the plan keep only those that add no slew above
85 % of the limit, and a pad chain whose last pad would drive the launch above 85 % of the limit at the slow
corner is left off the edge's menu, because a weak delay cell into a strong launch gives a slow edge on a net too
short for a repeater.

Repeaters are all of the one master that gives the least delay per um, so an entry behind a repeater can end below
the window (an earlier a1 plan had ``g_pipe3`` at 7.7 ps behind a BUFx12f 5 um away). After the repair, each entry
edge with repeaters whose entry still lies outside the window tries every other buffer for those repeaters, and
keeps the one that brings the entry's slews nearest the window, provided no net ends above the planned limit (or
the worst slew it had before, if that is higher) and no insertion goes beyond the cap. Each edge is tried once
for each count of repeaters it gets.

Each trunk is timed with the planner's own model. A net is a uniform line along its planned route, on the lowest
allowed layer of each direction with that layer's R and C, because the router keeps clock nets on the lowest layer
it may use (96 % of the a1 trunk ran on M4 and M5). Each pin adds 0.03 fF for the shapes that reach it, the mean
that the a1 trunk's pad nets (under 2 um) extracted above the wire figures on their planned length (0.019 to
0.048 fF a pin). That is nothing on a long net, but a weak delay cell driving under 1 fF gains about 14 ps per fF,
and without it replay's arrivals fell behind the plan by 0.6 to 1.5 ps a pad. Each load is tapped at its distance, with the via stack from
its pin's layer to the trunk layer in series at each end. The driver sees the line as a pi model from its first
three admittance moments. Its delay and slew come from the Liberty tables at an effective capacitance, which is
solved together with the driver's ramp behind a resistance of ln 2 times the tables' delay slope over 1 fF at the
total load, by the method of Dartu, Menezes and Pileggi (Performance Computation for Precharacterized CMOS Gates
with RC Loads) that OpenSTA uses. Where a cell has several arcs between the same two pins (the conditional arcs of
AO22 and OR2), the latest of them is taken, as in the timer. Each load's delay and slew follow from the driver's
waveform through one pole at the load's Elmore delay, and the root carries its mode's ``root_slew_ps``. On the
model's own parasitics, OpenSTA puts every pin of the a1 trunk within 0.3 ps of the model on both edges, in both
modes and at both corners. ``kcts-retime PROBLEM CHANGES [--spef FILE]``, built beside
``kcts-plan``, times a change list this way and can write the model's parasitics as SPEF. It prints each entry's
arrival and slew on standard output, or with ``KCTS_RETIME_ALL_PINS=1`` set every pin's on standard error instead.

Re-planning after a netlist drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A netlist drop hardens a master again, so its entry latencies move while the floorplan stays. With ``--previous``
the planner keeps the earlier trunk as it stands, with every cell on its master and site, finds the sinks whose
targets the new latency tables move, and re-pads only the edges above them. Everything else in the change list
comes out as the earlier plan had it.

The earlier list is checked before any trunk is built and again once topology and buffering (steps 2 to 4) are
done. Every check below gives KCTS-2 and exit status 2, and an unreadable file gives KCTS-1.

.. list-table:: Checks of the earlier change list
   :header-rows: 1

   * - check
     - when
   * - format ``kcts-changes``, version 1 or lower, and the keys ``design``, ``cells`` (at least one), ``nets``,
       ``predicted``, ``flagged`` and ``summary`` with ``skew_ps`` and ``insertion_ps``
     - on reading
   * - every cell name is ``kcts_N_launch``, ``kcts_N_padJ`` or ``kcts_N_repeaterM``, where ``N``, ``J`` and
       ``M`` are decimal integers without sign or leading zero, and no name is listed twice
     - on reading
   * - ``design`` is the problem's, and ``skew_ps`` and ``insertion_ps`` give every mode and corner of the problem
     - before the trunk
   * - ``N`` is a node of the rebuilt trunk with a parent (a tree root has no edge)
     - after buffering
   * - the master is a candidate cell, a buffer or delay cell for a launch or pad and a buffer for a repeater
     - after buffering
   * - pads and repeaters of an edge are numbered from 0 without a gap, pads stand only on an edge with a
       launch, and all repeaters of an edge share one master
     - after buffering
   * - the earlier nets join the cells as the rebuilt trunk would
     - after buffering

The last check compares connections by driver. For each trunk cell, and for the driver pin of each start net that
the trunk uses, the loads of its net in the earlier list must be the loads that the rebuilt trunk would give it,
with trunk cells compared by name. The rebuilt trunk comes from the new problem, so a master whose clock pin moved,
a new sink or another merge order gives a different tree. The message then names the driver and both load lists,
and tells the user to plan without ``--previous``.

Each edge gets exactly its earlier cells back. Its option is the earlier launch and pad chain, its repeaters are
the earlier count at the earlier points with the earlier master, and every cell keeps its origin and orientation.
Whenever the menus are rebuilt, an option in use stays on its edge's menu, timed like the others, even where the
menu would leave it off (a launch outside the entry slew window, or a pad chain the menu does not build). Cells of
an edge that is not re-padded take their own sites before any other new cell, after the moved clock cells. A site
that is no longer free or legal is refused with KCTS-2 naming the cell, because a drop keeps the floorplan, and a
site taken means the floorplan has changed.

Targets
^^^^^^^

The kept trunk is timed with the new tables. A change list holds no latency, only the worst skew of every mode and
corner (``skew_ps``), the largest insertion (``insertion_ps``), the pairs above the target and each sink's planned
error (``arrival_ps`` less ``target_ps``). Each sink's arrival at each corner therefore gets one shift, the same in
every mode because padding moves every mode alike, chosen by a small linear programme as the least total shift that
brings every pin pair back within the earlier plan's bound in its mode and corner.

The bound is the earlier worst skew where that was at or below the skew target. Where it was above, pairs are held
to the target, except those that the earlier list flags above it, which may keep the skew they had. Insertion
(arrival plus the master's largest internal latency) is held to the cap, or to the earlier insertion where that was
higher. A ps over a skew bound costs 1,000 and a ps over the cap 10,000. A ps of shift costs 1 at the slow corner,
and at another corner a ps away from the slow shift times the typical ratio of padding delay between the corners,
so targets ask for corner splits that cells can give wherever the pairs allow. A shift beyond what the options of
the sink's leaf edge can give costs 10 more, and no shift goes beyond what all edges from the leaf to its tree's
root can give together. A pair can often be mended from either end at the same cost, so the programme is solved
three times, each time with every sink's costs scaled by ``q / (|s| + q)``, where ``s`` is its slow shift from the
solve before and ``q`` is ``tolerance_ps`` / 4. This gathers the moves onto as few sinks as it can.

Each sink is then held at its kept arrival plus its shift, and its target is that arrival less its earlier error,
so a sink keeps the error that the earlier plan accepted. Shifts and targets are those of the sink's active edge,
and the other edge's target follows as in a fresh plan (see ``predicted`` under Change list). For an unchanged problem every pair is within its bound
already, every shift is 0 and every target is the earlier one.

Edges to re-pad
^^^^^^^^^^^^^^^

A sink whose shift is above ``tolerance_ps`` / 4 at some corner is out of tolerance. That is the margin that a
fresh plan's fit keeps below the target, and a smaller shift is within what the rounds of a fresh plan leave
between plan and realisation. The sink's own leaf edge is re-padded first, and then the edges above it in turn,
until the least and most that their options change their delays add up to a range that holds the shift within
``tolerance_ps`` / 4 at every corner. An edge above the leaf moves every
other leaf below it too, so the leaf edges of those leaves (sinks and clock-cell pins such as a divider's) are
re-padded with it to hold them.

The rounds of fit and realisation and the polish then run as in a fresh plan with only the re-padded edges free and
without scheduling. Cells of re-padded edges start on their earlier sites and are then pinned as in a fresh plan.
The fit and the rounds' choice of the best trunk both count 2 for every ps that a sink ends away from the arrival
it is held at, above the worst-skew and padding terms, so a re-padded edge moves as far as its sinks need and no
further. Re-padded edges get the electrical repair and entry repeater sizing of a fresh plan,
and other edges none, so a kept edge never changes. A net above a limit whose edges are all kept is only noted.
When no edge is re-padded, one fit runs and the trunk stays as it was read.

Results
^^^^^^^

Entries are judged against their targets as in step 10, with no common offset, because the targets are tied to
the kept arrivals already. An entry out of tolerance whose shift stayed within ``tolerance_ps`` / 4 keeps the
reason that the earlier plan gave it. Any other is given the reason of a fresh plan. Where padding cannot reach a
target, for example an entry faster than its branch can absorb or one that would pass the cap, the entry is
flagged, most often ``corner_conflict``, or ``mode_conflict`` where another mode is within tolerance.

An unchanged problem gives a change list with the earlier cells, masters, sites, nets and flags (targets and
errors may differ in the last digit from rounding). Exit status 1 (KCTS-20) has the causes of a fresh plan. On the
a1 problem with three threads a re-plan took 6 to 9 s when nothing was re-padded and 17 to 20 s with one edge
re-padded, against 100 to 145 s for a fresh plan.

The summary's notes begin with two lines, followed by the notes of a fresh plan:

.. list-table:: Notes of a re-plan
   :header-rows: 1

   * - note
     - meaning
   * - ``netlist drop: N edges re-padded (E1 E2 ...)``
     - the re-padded edges by node number, ascending (``1 edge``, and no list when ``N`` is 0)
   * - ``netlist drop cells: K kept, R resized, M moved, A added, D removed``
     - cells against the earlier list by name: the same master and site, another master, the same master on
       another site, a name that is new, and an earlier name that is gone

As an example, take the four-instance case of the ``threads_same_plan`` unit test (20 ps target, 2 ps tolerance),
planned, and then re-planned with both coders 8 ps later at the slow corner and 4 ps at the fast one. The kept
trunk's slow skew rises from 10.8 to 17.2 ps, while the fast skew falls from 18.8 to 14.8 ps. The programme moves both pipelines 6.4 ps later at slow and 3.3 ps at fast, and leaves the coders. Edges 0 and 2,
the pipelines' leaf edges, are re-padded, and each launch goes from BUFx12f to BUFx8. The result has 11.9 ps at slow
and 17.2 ps at fast. The BUFx8 leaves both pipelines 0.8 ps short of their slow targets, so they are flagged
``corner_conflict``.

On the a1 problem, coders 8 ps later at slow and 4 ps at fast lower the kept trunk's slow skew from 39.4 to 34.5 ps
and leave the fast skew at 25.4 ps, so no shift is needed and nothing is re-padded. With the coders 8 ps and 4 ps
earlier instead, the slow skew rises to 47.4 ps. The programme moves only ``g_coder3`` 8.0 ps later at slow and
4.1 ps at fast, its leaf edge 9 is re-padded (its launch goes from BUFx6f to BUFx4f), and the slow skew comes back
to 40.2 ps. ``g_coder3`` ends 0.8 ps short of the arrival it is held at, and with its earlier error of -2.4 ps it
is flagged ``corner_conflict`` at -3.2 ps.

Measurement
-----------

The judge times the whole chip in fresh ``sta`` processes, one for each mode and corner. Each reads the top's and
every master's routed netlists, the top's SPEF and each instance's master SPEF (``read_spef -path``), the mode's
SDC, one corner's Liberty (slow or fast), early and late derates of 5 % and propagated clocks.

A register's latency is the late arrival of its active edge at its clock pin, less the source edge time, without
derate. Skew and insertion delay both use it. Skew is taken over every pair of registers or memories in different
partition instances that a path joins through a partition data pin. Top-level registers belong to no instance, so
they enter skew only as insertion delay. Cross-partition hold and setup count register-to-register paths through
partition data pins whose ends are not both in one instance, top-level registers included as outside every
instance, and leave out paths to and from chip ports. OpenSTA applies no ``-clock_path`` transition limit to clock
pins, so the judge checks the SDC's clock limit itself, and applies the Liberty default limit to memory clock
pins.

.. list-table::
   :header-rows: 1

   * - figure
     - definition
     - bar against the baseline, every mode and corner
   * - cross-partition skew
     - largest ``|arrival(capture clock pin) - arrival(launch clock pin)|`` over register pairs in different
       partition instances joined by a path, without derate
     - at most 70 % of the baseline's
   * - clock electrical
     - max transition and capacitance on every clock net of the chip, and pulse width at every register and memory
       clock pin
     - no violation
   * - cross-partition hold
     - worst hold slack on paths whose ends are not both in one instance, derated
     - no violation except listed unfixable cases
   * - cross-partition setup TNS
     - total negative setup slack of the same paths, derated
     - no worse than the baseline's
   * - insertion delay
     - largest root-to-register arrival in the chip
     - at most 105 % of the baseline's
   * - clock-cell area
     - area of every cell whose output drives a clock net (buffers, inverters, delay cells, muxes, divider, clock
       gates), registers and memories excluded, over the whole chip, with the top level's share
     - at most 103 % of the baseline's

The baseline is the stock ``clock_tree_synthesis`` with its repair, run at the top with each partition clock pin
carrying its insertion delay in the partition's view, then the same post-tree repair, routing and extraction as
the trunk. Post-tree repair in both flows runs in single-corner sessions, fast and slow in turn until both are
clean, with the 5 % derates and a hold margin, because with both corners in one session the divided clock is timed
with the slow corner's latency up to its divider.

After global routing both flows repair again on the global routes, as the stock flow does: design rules, setup and
hold in the same single-corner sessions (fast then slow, each mode in its own session), each followed by
legalisation and incremental global routing of the nets it touched. After detailed routing, antennas are repaired
as in the stock flow. Both flows estimate wires with the platform's layer figures for signals and, for clock
wires, with 18.8 ohm/um and 0.099 fF/um, the figures that extraction gives for the clock nets of the routed a1 tops
(the platform's clock estimate of 51 ohm/um and M5's 0.172 fF/um gave 1.6 to 1.9 times the extracted capacitance).

The repair sessions leave hold at the chip ports to the judge. A port budget counts from the mean clock arrival of
the registers that a session sees. The top's sessions see only the top's own registers, since the partitions'
registers lie inside their timing views, while the judge's flat timing sees every register. On the a1 baseline
at 1090 ps, the worst func slow path (a coder's ``cfg_ack`` to its chip output) read -377 ps in a top session on
the extracted SPEF, against a chip WNS of -87.3 ps in the judge. A hold repair at the ports would chase budgets
that sign-off does not use. Both flows are alike in this, and the judge reports chip-port hold in the chip figures.
