Giresun-SJU integration notes
=============================

The Giresun-SJU join unit is a hard block for the chip's sparse matrix-multiply
accelerator, and the chip carries four of them. Each block takes row jobs as stream
descriptors, fetches the streams from the fiber cache through eight request lanes,
merges and folds every row in one of its 12 tiles (four columns of three), and sends the
folded rows to the writer on eight output lanes. This page lists what you must provide
and respect when you place the block in the chip. The ports and formats are specified in
"Giresun-SJU interface", and the design in "Giresun-SJU design plan".

Hand-off views
--------------

The block is delivered as two hardened levels, the merge tile ``sju_tile`` and the block
top ``sju_top``, which contains the tiles as macros. ``make handoff-top`` collects the
block's views in build/handoff/sju_top, and ``make handoff-tile`` collects the tile's in
build/handoff/sju_tile, each with their checksums in SHA256SUMS. The block's set also
holds the tile's, because the block's netlist and GDS contain its 12 ``sju_tile``
instances.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - View
     - ``sju_tile``
     - ``sju_top``
   * - GDS
     - ``sju_tile.gds``, merged from the routed layout
     - ``sju_top.gds``, merged from the ECO's layout, with the tiles' cells taken from
       the tile's own GDS
   * - LEF
     - ``sju_tile.lef``, an abstract with the pins and every occupied layer as an
       obstruction
     - ``sju_top.lef``, an abstract with the pins, the M9 supply straps and every
       occupied layer as an obstruction, the tiles' layers included
   * - Netlist
     - ``sju_tile.v``, the route stage's netlist
     - ``sju_top.v``, the ECO stage's netlist
   * - Parasitics (SPEF)
     - ``sju_tile.spef``, extracted from the routed layout as sign-off extracts it
     - ``sju_top.spef``, extracted from the layout after the ECO as sign-off extracts
       it
   * - Constraints (SDC)
     - ``sju_tile.sdc``, flow/sju_tile.sdc with its budget reference resolved on the
       routed layout
     - ``sju_top.sdc``, flow/sju_top.sdc with its budget references resolved on the
       layout after the ECO
   * - Liberty
     - ``sju_tile_ss.lib`` (0.63 V, 100 C), ``sju_tile_tt.lib`` (0.70 V, 25 C) and
       ``sju_tile_ff.lib`` (0.77 V, 0 C)
     - ``sju_top_ss.lib``, ``sju_top_tt.lib`` and ``sju_top_ff.lib``, at the same
       conditions

Each SDC holds both modes, and ``SIGNOFF_MODE`` selects ``func`` (the default) or
``shift``. The port budgets count from the clock at the register nearest the mean clock
arrival. The project's SDC files find that register as they are read, with a procedure
of the sign-off environment (``at_mean_arrival``), so the hand-off copies carry the
register that it picks on the final layout instead, in a table by mode, corner and
clock. Set ``SDC_CORNER`` to ``ss``, ``tt`` or ``ff``, the corner whose libraries you
load (``ss`` if it is unset). ``make handoff-tile`` and ``make handoff-top`` write
these copies and read each one back at SS in ``func`` and at FF in ``shift``, where it
must give the same worst setup and hold slack as the project's SDC. Both netlists are written after fill, with the scan chains stitched, so they
also hold the fill, decap and tap cells (``FILLER``, ``DECAP`` and ``TAPCELL`` masters).
These cells have no simulation model, so leave them out of a netlist that you simulate,
as the project's gate-level checks do.

The SPEF of the set is not the one that the flow's stages use. It is extracted again in
OpenROAD (flow/handoff_spef.tcl) from the routed DEF of each level, with the kit's
rules (rcx_patterns.rules) and the via resistances of the kit's setRC.tcl, as sign-off
extracts the layout, into build/sju_tile/handoff_spef and build/sju_top/handoff_spef.
The hand-off SDC files pick their reference registers on the same parasitics. On the
layouts of release 1.0, the layout flow's extractor reads about 11% more wire
capacitance than sign-off's on the block (70.3 against 63.4 pF), and about 2% more on
``rst_n`` (11.7 against 11.4 fF). On the layouts of release 1.1 it reads 67.7 against
61.0 pF (``make compare-extraction``), all of the excess as ground capacitance over the
cell rows, so the top's ECO gate and clock checks read the hand-off SPEF instead
(runs/sju_top_hold_recovery.rst). On the build of commit ff0dc65, the read-back with the
flow's SPEF lay 11.26 ps below sign-off at ``setup/shift/SS``. On the layouts of release
1.0, the hand-off SPEF files of both levels were identical to sign-off's own extraction
except for the ``*DATE`` line, and so was the block's on the layouts of release 1.1. The
flow's stages and the Liberty views keep the flow's own extraction.

``make handoff`` builds the whole set, and runs the flow first where its results are
missing. build/handoff/sju_top then holds the 16 files of both levels (the GDS, LEF,
netlist, SPEF and SDC of each level, named ``sju_top.gds`` to ``sju_tile.sdc``, and the
Liberty views ``sju_top_ss.lib`` to ``sju_tile_ff.lib``), and build/handoff/sju_tile holds
the tile's eight alone. Each folder has a MANIFEST.tsv with the level, corner, size and
SHA-256 sum of every file. The LEF, Liberty, SPEF, SDC and GDS files are written a
second time from the same layouts into build/handoff_repeat, and the manifest's last
column says whether each file came out the same. A GDS can differ from its second build
in the dates of its BGNLIB and BGNSTR records, which the GDS writer sets to the time of
writing, and a SPEF in its ``*DATE`` line, which the extractor also sets to the time of
writing. In the runs of ``make handoff`` on the layouts of releases 1.0 and 1.1, all ten LEF,
Liberty and SDC files of both levels came out the same, and the two GDS files and the
two SPEF files differed from their second build in these dates alone. The netlists are
copies of the stage files and are not written twice.

``make handoff-readback`` times the block from the set alone, as you would in the chip.
It reads the block's netlist with the tile's Liberty view as the macro model, the
block's SPEF and SDC, and the kit's libraries of the corner, in mode ``func`` at SS and
FF and in mode ``shift`` at SS. Before it times anything, it checks that every file it
reads is present and that every file of the set matches its manifest sum. Each session
runs in OpenSTA (``sta``), the timer that sign-off uses, and its worst setup and hold
slack at the registers and at the ports must lie within 10 ps of the sign-off report's
items (``READBACK_REPORT``, build/signoff/sju_top/report.json by default). The layout
timer is not used here because it takes the clock arrival at the budgets' reference
register early for setup and late for hold, where sign-off's timer takes it late for
setup and early for hold. On the set of the build of commit ff0dc65, every port item
lay 30 to 48 ps off in the layout timer (``output_setup/func/SS`` +57.84 against
+102.78 ps). The kit's clock gates need a change of their own. When ``scan_en`` holds
``SE`` at 1, the condition of the falling-only ``CLK`` to ``GCLK`` arc becomes true and
disables the arc that carries both edges, so OpenSTA passes no rising edge to the
registers behind the gate. The read-back therefore reads a copy of the kit's SEQ files,
written into its output folder by scripts/open_clock_gate_liberty.py, with that one
condition removed, as sign-off does. Without the copy, mode ``shift`` leaves these
registers and every port path untimed.

The read-back also holds the tile's views in the set against flat timing, as
``make flat-timing`` does: the block is timed in mode ``func`` once with the views and
once with the set's tile netlist, and the worst slack through every tile pin must agree
within 10 ps, setup at SS and hold at FF. The flat run takes the tile's wires from the
routed tile's SPEF of the build (``READBACK_FLAT_TILE_SPEF``), on which the views were
written. In a read-back of release 1.1's set that took the set's own tile SPEF
instead, 418 tile pins lay more than 10 ps above the views at SS, up to 13.17 ps
(``n_chunk_data[147]`` of tile (2, 0)), because the open extractor reads less wire
capacitance. The views are therefore
pessimistic by up to that much against a flat timing of the set's SPEF files. With the
routed tile's SPEF, the read-back of release 1.1's set compared 17,260 tile pins at SS
and 17,372 at FF, and the worst differences were +2.69 ps for setup at SS (``n_reset``
of tile (2, 1)) and -1.16 ps for hold at FF (``n_scan_ret_in[3]`` of tile (3, 0)).

``make test-handoff-readback`` runs the read-back on altered copies of the set
(tests/cases/handoff). The copy without ``sju_tile_ff.lib`` and the copy with a
changed ``sju_top.sdc`` must stop before timing. The copy whose response inputs get a
budget 30 ps larger, with a rewritten manifest entry, must pass the manifest check and
fail in the comparison. On the set of the build of commit ff0dc65 it did so at
``setup/func/SS`` (30.10 ps below sign-off) and ``setup/func/FF`` (29.71 ps below), with
every other item within the limit.

On the set of the layouts of release 1.1, compared with the report of the whole sign-off
run of the top of release 1.1, every item agrees within 0.27 ps (``setup/shift/SS``).
On release 1.0's set the largest difference was 3.32 ps. The run of
``make handoff-readback`` on the set of release 1.1 gave:

.. list-table::
   :header-rows: 1

   * - Item
     - Read-back
     - Sign-off
     - Difference
   * - ``setup/func/SS``
     - +15.62 ps
     - +15.39 ps
     - +0.23 ps
   * - ``output_setup/func/SS``
     - +78.14 ps
     - +78.37 ps
     - -0.23 ps
   * - ``hold/func/SS``
     - +12.01 ps
     - +11.83 ps
     - +0.17 ps
   * - ``output_hold/func/SS``
     - +100.94 ps
     - +101.11 ps
     - -0.17 ps
   * - ``setup/func/FF``
     - +142.76 ps
     - +142.86 ps
     - -0.10 ps
   * - ``output_setup/func/FF``
     - +219.00 ps
     - +218.91 ps
     - +0.09 ps
   * - ``hold/func/FF``
     - +6.47 ps
     - +6.46 ps
     - +0.00 ps
   * - ``output_hold/func/FF``
     - +41.98 ps
     - +42.02 ps
     - -0.03 ps
   * - ``setup/shift/SS``
     - +5264.38 ps
     - +5264.10 ps
     - +0.27 ps
   * - ``output_setup/shift/SS``
     - +5449.45 ps
     - +5449.70 ps
     - -0.24 ps
   * - ``hold/shift/SS``
     - +12.01 ps
     - +11.83 ps
     - +0.17 ps
   * - ``output_hold/shift/SS``
     - +100.94 ps
     - +101.11 ps
     - -0.17 ps

Each Liberty view of the tile is written in a session of its own, with only that
corner's libraries loaded, from the routed tile and its extracted SPEF. The SDC is read
without driving cells, because a model would count the driver of the clock port into
every arc of the clock pin. The views carry the tile's clock insertion delay as
``max_clock_tree_path`` on ``clk``, which is 168.4 ps at SS, 125.4 ps at TT and 102.2 ps
at FF at the smallest input slew (views of the routed tile of releases 1.0 and 1.1). A tool that
builds a clock tree around the tile reads it from there, as the block's own tree does.

The block's Liberty views are written in the same way, each in a session of its own from
the top after its ECO and its SPEF, in mode ``func`` with the block's clock tree
propagated and no driving cells. Each session loads the kit's libraries of its corner and
the tile's view of the same corner alone, because with several corners loaded the fast
view would take the slow clock-to-output and hide hold misses in the chip. Both clocks,
``clk`` and ``ring_clk``, are clock pins of every view. ``scan_en`` and ``test_mode`` have
no arcs, since mode ``func`` holds them at 0. The views of the top of release 1.1,
written from its layout after the ECO by the rule of ``make views-top`` in the run of
``make handoff``, give these clock figures at the smallest input slew:

.. list-table::
   :header-rows: 1

   * - View
     - ``clk`` insertion (``max_clock_tree_path``)
     - ``clk`` minimum period
     - ``ring_clk`` insertion
   * - ``sju_top_ss.lib``
     - 452.4 ps
     - 666.2 ps
     - 87.0 ps
   * - ``sju_top_tt.lib``
     - 344.6 ps
     - 481.1 ps
     - 63.7 ps
   * - ``sju_top_ff.lib``
     - 286.2 ps
     - 385.8 ps
     - 51.0 ps

Each view is written without the SDC's driving cells. The session that writes the FF
view of release 1.1 reads -1.5 ps of hold at FF on ``job_data[57]`` into its port
register, where the ideal input edge arrives about 8 ps sooner than behind the
specification's ``BUFx4`` driver; with that driver sign-off reads +6.5 ps. Drive the job
inputs with an edge no sharper than that cell's, or keep 2 ps more hold at these ports
in the chip (the FF view session of release 1.0 read +2.9 ps).

The views hold delays without the SDC's 5% early and late derates, like the kit's cells,
so you must apply the chip's derates to them. On the layouts of release 1.0, the delay
of ``out_valid[0]`` after ``clk`` in the views was not measured against the block's own
timing, with or without the derates.

A Liberty cell carries no path exceptions, and the views time ``rst_n`` and
``ring_rst_n`` as data inputs, with setup and hold checks at both clocks.
flow/sju_top.sdc bounds these paths to four core periods instead and checks no hold into
the other clock, and the chip's paths into the two reset ports must be timed in the same
way.

The tile's views must agree with flat timing of the block within 10 ps of slack at every
tile pin, setup at SS and hold at FF, so that you can time the block with the views in
place of the tile netlists. ``make flat-timing`` times the block at each corner once with
the views and once with the tiles' routed netlists and SPEF, in mode ``func``, and
compares the worst slack through every tile pin. On the layouts of release 1.1
(``make signoff-checks``) no pin differed by more than 10 ps:

.. list-table::
   :header-rows: 1

   * - Check
     - Pins compared
     - Without a path in both runs
     - Worst difference
     - At
   * - Setup at SS
     - 17,260
     - 3,764
     - +0.88 ps
     - ``g_column[1].g_tile[0].u_tile/n_refill[0]``
   * - Hold at FF
     - 17,372
     - 3,652
     - +2.73 ps
     - ``g_column[2].g_tile[1].u_tile/n_reset``

Both runs and the views time each gate by its tables alone, as sign-off's timer does. A
view cannot carry the extra delay that the layout timer adds where a gate's inputs switch
together, because those inputs can come from another tile. Each run reads the parasitics
before the constraints, as sign-off does, because the SDC takes the budgets' reference
register from the clock arrivals as it is read. The worst setup slack over the whole
block at SS is then +10.6 ps in both runs (+1.9 ps on the layouts of release 1.0). Read before the parasitics, the SDC picked a
register from arrivals without wire delays, and on the layout of b6ce145 the runs read
-4.7 ps. Every stage of the flow from the clock tree on reads the wires first as well. On
the layouts of release 1.1 the ECO's gate reads +12.8 ps on the open extractor's wires
(+10.4 ps in the ECO on the router's own), where sign-off's slack check reads +15.4 ps
(runs/sju_top_hold_recovery.rst).
The pins without a path include ``s_scan_en`` and ``s_test_mode``, which case analysis
holds in mode ``func``.

Clocks
------

The block has two clocks, and they are asynchronous to each other. Each crossing between
them passes a synchronizer or a handshake on held data inside the block, so you must not
relate the two clocks in the chip's constraints. Outside a reset either clock may stop.
The block keeps its state, transfers between the clocks wait for the stopped one, and
the age of a register read counts cycles of each clock.

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Pin
   * - ``clk``
     - 680 ps (1.47 GHz)
     - 10 ns
     - south edge, between columns 1 and 2
   * - ``ring_clk``
     - 5 ns (200 MHz)
     - 10 ns
     - west edge

The block's tree starts at the ``clk`` pin and reaches the tiles' clock pins first,
balanced against the top's registers by the tiles' insertion delay. Two more buffers ahead
of every tile clock pin then clock the tiles after the bases, about 40 ps later at SS
than that balance. The result bus from each column's bottom tile into its base's output
lanes has setup to spare, and the later tile clock keeps most of its bits free of hold
cells. On the layouts of release 1.1 the top's own registers receive ``clk`` at 401.1 to
428.3 ps at SS, and the latest tile register at 490.9 ps (``check-clocks-top``). The
port registers of every budgeted group lie within 13.6 ps of the budgets' reference
register at SS and 9.4 ps at FF. From the
``clk`` pin to any register of the block, the tiles' included, the insertion delay must be
at most 650 ps at SS, with at most 120 ps of skew. The port budgets count from the clock at
a register near the mean arrival of the top's registers (see "Port budgets"), so
your tree must deliver ``clk`` to the registers on the other side of each port at about
that arrival. The block's Liberty views carry the insertion delay for a tool that
builds the tree around the block (see "Hand-off views").

The figures below come from the layouts of release 1.1, which the flow of commit 3a0c0a7
built.

.. list-table:: Clock figures of the layouts of release 1.1 in mode ``func``
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Figure
     - SS
     - FF
     - Limit
     - Source
   * - Arrival at the block's registers from the ``clk`` pin, the tiles' included
     - 401.1 to 490.9 ps
     - 247.4 to 307.4 ps
     - at most 650 ps at SS
     - ``check-clocks-top`` on the layouts of release 1.1
   * - Skew across the block
     - 89.8 ps
     - 60.0 ps
     - at most 120 ps
     - ``check-clocks-top``, as above
   * - Arrival at the 12 tile clock pins
     - 283.7 to 306.0 ps
     - 179.4 to 196.6 ps
     -
     - ``check-clocks-top``, as above
   * - Widest step between the clock pins of abutted tiles
     - 14.9 ps
     - 15.8 ps
     - at most 20 ps
     - ``check-clocks-top``, as above
   * - Insertion within a tile, from its ``clk`` pin
     - 169.6 to 184.9 ps
     - 96.8 to 110.8 ps
     - 150 to 190 ps at SS
     - ``check-clocks-tile`` on the routed tile of releases 1.0 and 1.1
   * - Skew within a tile
     - 15.3 ps
     - 14.0 ps
     - at most 60 ps
     - ``check-clocks-tile``, as above
   * - Mean ``clk`` arrival of the top's registers, the tiles' excluded
     - 385.7 ps
     - 242.7 ps
     -
     - clocks check of the whole sign-off run of the top of release 1.1
   * - Largest offset of the 4,030 ``clk`` port registers from that mean
     - 9.2 ps
     - 8.0 ps
     - at most 34 ps
     - as above
   * - Mean ``ring_clk`` arrival of the top's registers
     - 89.4 ps
     - 51.5 ps
     -
     - as above
   * - Largest offset of the 35 ``ring_clk`` port registers from that mean
     - 1.7 ps
     - 0.9 ps
     - at most 250 ps
     - as above

The project's clock checks take the late arrival of each register's rising edge with
the SDC's 5% derates, counted from the arrival at the ``clk`` pin. The sign-off
command's clocks check measures the means differently, so compare each figure only with
the limit in its row.

Port budgets
------------

Every data port is registered at the port. The budget of an interface is the time that
the chip's logic may take outside the block, counted from the clock edge at the block's
reference register, which is the register nearest the mean arrival of the top's
registers on that clock. The block takes the rest of the period less 20 ps of setup
uncertainty. Each port also has a minimum delay of zero from the same edge, and the
block's hold repair counts on it. flow/sju_top.sdc holds the budgets. It picks the
reference register as it is read, through a procedure of the sign-off environment, and
the hand-off SDC carries the register that it picks on the final layout instead, by
mode, corner and clock (see "Hand-off views").

.. list-table:: Port budgets in mode ``func``
   :header-rows: 1
   :widths: 16 38 12 16 18

   * - Interface
     - Ports
     - Clock
     - Outside the block
     - Inside the block
   * - Response
     - ``rsp_valid``, ``rsp_data`` (in)
     - ``clk``
     - 340 ps
     - 320 ps
   * - Job
     - ``job_valid``, ``job_data`` (in), ``job_ready`` (out)
     - ``clk``
     - 300 ps
     - 360 ps
   * - Fetch
     - ``fetch_valid``, ``fetch_data`` (out), ``fetch_ready`` (in)
     - ``clk``
     - 300 ps
     - 360 ps
   * - Output
     - ``out_valid``, ``out_data`` (out), ``out_ready`` (in)
     - ``clk``
     - 270 ps
     - 390 ps
   * - Ring
     - ``ring_in_valid``, ``ring_in_data`` (in), ``ring_out_valid``, ``ring_out_data``
       (out)
     - ``ring_clk``
     - 2,250 ps
     - 2,730 ps
   * - Scan chains 0 to 15
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - 40% of the period
     - the rest
   * - Scan chain 16
     - ``scan_in[16]``, ``scan_out[16]``
     - ``ring_clk``
     - 40% of the period
     - the rest
   * - Resets
     - ``rst_n``, ``ring_rst_n``
     - none
     - not timed to a clock edge (see "Resets")
     - four ``clk`` periods (2,720 ps) to the synchronizers
   * - Test controls
     - ``scan_en``, ``test_mode``
     - none
     - held at 0, not timed
     -

In mode ``shift`` all ports except the clocks have 40% of the 10 ns period (4 ns) from
the tester. The ring ports, ``ring_rst_n`` and chain 16 count from ``ring_clk``, and the
others from ``clk``. In mode ``func`` setup is not checked on ``scan_out``, because chains
0 to 15 return through the tiles of their column as wires that carry no data while
``scan_en`` is low. Their hold is still checked.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the register ring. Both are active low and
asynchronous, and each can be used alone. Each reset is synchronized into both clocks
inside the block, and the synchronizers sample it on the clock edges, so you must keep
both clocks running during a reset. A reset shorter than its minimum length can be
missed in part of the block.

.. list-table::
   :header-rows: 1
   :widths: 16 34 16 34

   * - Reset
     - Minimum length
     - In mode ``func``
     - Effect
   * - ``rst_n``
     - 96 ``clk`` cycles and 4 ``ring_clk`` cycles
     - 65.3 ns
     - Clears the tiles and the core side of the top. The ring keeps running and reads
       ``core_in_reset`` as 1.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles and 4 ``clk`` cycles
     - 20 ns
     - Returns the ring registers to their reset values. The core runs on with its last
       control values.

The core reset's length covers its synchronizer, the crossbar's longest response time
(see "Crossbar rules") and the reset chain up a column, with margin ("Giresun-SJU design
plan", section "Reset minimum lengths"). From the third ``clk`` edge after ``rst_n``
falls, the block ignores ``rsp_valid``, holds ``job_ready``, ``fetch_valid`` and
``out_valid`` low, and forgets its outstanding requests. Each response to a request sent
before the reset must therefore arrive while the core is still in reset.

At power-up, bring the block out of reset in this order:

#. Start ``clk`` and ``ring_clk``, with ``scan_en`` and ``test_mode`` at 0.
#. Assert both resets, in either order.
#. Hold each reset low for at least its minimum length.
#. Release the resets, in either order.
#. Start the ring master together with the ring nodes or after them. The block takes
   ring words from the third ``ring_clk`` edge after ``ring_rst_n`` rises, and the ring
   has no ready, so a word sent earlier is lost.
#. Send descriptors while ``job_ready`` is high. After a core reset it rises only once
   the control registers have reached the core again.

With ``test_mode`` at 1 both resets bypass their synchronizers and act directly from the
pins. The tester must then time them to the clocks with the shift budget (see "Port
budgets"). In functional operation the chip's paths into the two reset pins must be
bounded as in "Hand-off views".

Crossbar rules
--------------

The block's fetch lanes and response lanes go to the fiber-cache crossbar. Because the
response lanes have no ready, the block relies on these rules, which
"Giresun-SJU interface", section "Response" states in full.

* Every response returns on the lane of its request. Each lane is bound to one column
  of tiles, and a response on another lane is dropped and counted in ``DROP_LANE``.
* Every request gets exactly one response.
* ``fetch_ready`` must not wait for ``fetch_valid``. While a lane's ``fetch_ready`` is low,
  the tiles of that lane keep their refill choices back, so a crossbar that raised
  ``fetch_ready`` only for a waiting request could hold the lane for ever. Tile ``(c, k)``
  stops sending choices ``k + 2`` cycles after ``fetch_ready`` falls, and the requests it
  sent before then leave first when the lane resumes.
* A response arrives at most 64 ``clk`` cycles after its request is taken. This is an
  integration limit. The core reset's minimum length rests on it, so a crossbar that can
  take longer needs a longer core reset.
* The stated rate of two elements per tile and cycle holds for a response time of
  ``L`` = 4 cycles. Longer response times lower it. In simulation the block's mean is
  1.985 at ``L`` = 4, 1.861 at ``L`` = 8 and 1.556 at ``L`` = 12 (bench figures of the
  sign-off runs, runs/signoff.csv), and "Giresun-SJU design plan", section "Throughput"
  gives the figure of each tile position.

Job port
--------

The job port takes one descriptor a cycle. Twelve tiles at full rate take six chunks a
cycle, and a job of four streams takes four descriptors, so the block sustains 24
elements a cycle only while streams average at least six chunks (24 elements). With
shorter rows, the job port sets the rate. Rows with fewer than four streams also run
slower in their tile, because each stream must then deliver more chunks per fetch round
trip.

Output lanes
------------

Tile ``(c, k)`` writes its rows on output lane ``2c + (k mod 2)``. Lane ``2c`` carries
tiles 0 and 2 of column ``c``, and lane ``2c + 1`` carries tile 1 alone, so its
``source`` bit is always 0. The words of the two tiles of lane ``2c`` can interleave. The
words of one row always come in order on one lane, and the ``source`` bit (``k div 2`` of
the tile) tells you which tile wrote a word. Two passes of one output row can run on
tiles 0 and 2 of one column at the same time, with the same ``row``. The writer must
therefore keep one row in progress for each lane and ``source``, not for each lane.
Lane ``2c`` must move a word every cycle while ``out_ready`` is high to reach the full
rate, because it carries the output of two tiles.

Register ring
-------------

The block is one node of the chip's 16-bit register ring, a daisy chain on ``ring_clk``.
It takes words from the previous node on ``ring_in_valid`` and ``ring_in_data`` and
sends them to the next node on ``ring_out_valid`` and ``ring_out_data``. Both ports are
registered, so a word taken at edge ``n`` leaves at edge ``n + 1`` and the next node takes
it at edge ``n + 2``. The ring has no ready, and the node takes a word at each edge where
``ring_in_valid`` is high.

A frame is two words, a header and a data word. The header holds the register address
(bits 7:0), ``hop`` (bits 13:8), ``done`` (bit 14) and ``write`` (bit 15). Each node acts
on a header as follows, and passes the data word on behind it.

.. list-table::
   :header-rows: 1

   * - Header received
     - Action of the node
   * - ``done`` 0, ``hop`` 0
     - The node is addressed. It sets ``done``, and either writes the data word into the
       register or replaces the data word with the register's value.
   * - ``done`` 0, ``hop`` above 0
     - The node passes the header with ``hop`` one less.
   * - ``done`` 1
     - The node passes the header unchanged.

To address this block, set ``hop`` to the number of nodes between the ring master and
the block. A frame that returns to the master with ``done`` still 0 reached no node.
Reads of an unused address return 0, and writes to it or to a read-only register are
ignored, but both set ``done``. The node counts words from its reset, so the first valid
word after a ring reset must be a header, and the master must send whole frames.

``CONTROL`` bit 0 (``job_enable``, 1 after reset) lets the block take descriptors, and
``STATUS`` shows ``core_in_reset``, ``idle`` and ``control_pending``. The counters are
copied into the ring domain continuously, so a read can be up to 40 ``clk`` cycles and 8
``ring_clk`` cycles old. The register map is in "Giresun-SJU interface", section
"Register ring".

Scan
----

The block has 17 scan chains. Chains 0 to 15 run on ``clk``, four through each column of
tiles, and chain 16 runs on ``ring_clk`` through the ring node. Shift runs at 100 MHz on
both clocks with ``scan_en`` and ``test_mode`` at 1. ``test_mode`` bypasses the reset
synchronizers (see "Resets"), whose flops are on no chain. ``scan_en`` and ``test_mode``
must be 0 in functional operation. The scan ports' budgets are in "Port budgets".

Chains ``4c`` to ``4c + 3`` enter and leave at the south edge under column ``c``. Each
holds flops of the south strip and passes the column's three tiles going north, then
turns above the column and returns south on the tiles' return wires. Each tile carries
2,040 flops on each of its four chains (floorplan check and ``scan-shift-tile`` of the
routed tile of releases 1.0 and 1.1). Chain 16 enters and leaves at the west edge.

.. list-table:: Scan chains (floorplan check of the top's layout after the ECO and ``scan-shift-top`` on its netlist, layouts of release 1.0, whose placement and chains release 1.1 keeps)
   :header-rows: 1
   :widths: 12 10 18 12 20 28

   * - Chains
     - Clock
     - Flops of the top
     - Flops in tiles
     - Flops in all
     - Output
   * - 0, 1, 2, 3
     - ``clk``
     - 1,238, 1,238, 1,238, 1,238
     - 6,120 each
     - 7,358, 7,358, 7,358, 7,358
     - true, true, true, true
   * - 4, 5, 6, 7
     - ``clk``
     - 1,233, 1,233, 1,233, 1,232
     - 6,120 each
     - 7,353, 7,353, 7,353, 7,352
     - inverted, inverted, inverted, true
   * - 8, 9, 10, 11
     - ``clk``
     - 1,231, 1,231, 1,231, 1,231
     - 6,120 each
     - 7,351, 7,351, 7,351, 7,351
     - inverted, inverted, inverted, inverted
   * - 12, 13, 14, 15
     - ``clk``
     - 493, 493, 493, 490
     - 6,120 each
     - 6,613, 6,613, 6,613, 6,610
     - inverted, inverted, inverted, true
   * - 16
     - ``ring_clk``
     - 115
     - none
     - 115
     - inverted

The chains hold the top's 16,891 scan flops and the tiles' 97,920. An inverted chain
gives at ``scan_out`` the complement of the bit shifted in at ``scan_in``. A load takes
as many shift cycles as the longest chain has flops, about 74 us at 100 MHz for the
chains above. The lengths and polarities can change whenever the layout is rebuilt, so
take them from the netlist that you test.

Floorplan
---------

The block outline is a rectangle of 401.328 x 288.36 um (1.39:1), wider than tall, with
a die area of 115,726.9 um2. It holds 12 tiles of 90.288 x 78.30 um, each with a die
area of 7,069.6 um2 (floorplan logs of release 1.0). The outline is fixed at RTL
freeze.

The block routes signals on M2 to M7 over its whole area except the keep-out below, and
its power mesh on M8 and M9 covers the whole area. Chip routing can reach the block only
at its pins. The tile routes signals on M2 to M5, and the tiles of a column abut. At both
levels the router reaches the cells' M1 pins by vias from M2 and draws no M1 wire.

A 40 x 30 um keep-out at the northeast corner (x = 361.328 to 401.328 um and y = 258.36
to 288.36 um) is reserved for the die's thermal sensor and process monitor. Only the
block's M8 and M9 power mesh crosses it. It holds no cell of the block and no signal
wire or supply shape below M8, and placement and routing on M1 to M7 are blocked there.
Column 3 is stacked 25 um lower than the others to leave room for it. The sensor's
wires must reach the keep-out across the north or east edge, below M8. The block's LEF
abstract is written with each occupied layer as an obstruction over the whole outline,
as the tile's is, so you must tell your placement and routing tools that the keep-out
is free below M8.

The block's signal pins are all on the south and west edges. The counts below come from
the tile's LEF abstract and from the DEF of the top's layout after the ECO, from which
the block's LEF abstract is written.

.. list-table:: Pins by edge and layer (the tile's LEF abstract and the top's layout after the ECO, layouts of release 1.0, whose pins release 1.1 keeps)
   :header-rows: 1
   :widths: 10 22 8 48 12

   * - Level
     - Edge
     - Layer
     - Ports
     - Pins
   * - ``sju_top``
     - south, under column ``c``
     - M5
     - Response lanes ``2c`` and ``2c + 1`` (2 x 203), ``scan_in`` and ``scan_out`` of
       chains ``4c`` to ``4c + 3`` (8)
     - 414 a column
   * -
     - south, under column ``c``
     - M7
     - Fetch lanes ``2c`` and ``2c + 1`` (2 x 50), output lanes ``2c`` and ``2c + 1``
       (2 x 211)
     - 522 a column
   * -
     - south, between columns 1 and 2 (x = 195.8 to 204.8 um)
     - M5
     - Job port (66), ``clk`` (x = 201.612 um), ``rst_n``, ``scan_en``, ``test_mode``
     - 70
   * -
     - west (y = 4.4 to 35.6 um)
     - M4
     - Ring ports (34), ``ring_clk``, ``ring_rst_n``, ``scan_in[16]``, ``scan_out[16]``
     - 38
   * -
     - north, east
     -
     - none
     - 0
   * -
     - whole area
     - M9
     - ``VDD`` and ``VSS``, 37 straps each, 2.0 um wide at a 10.8 um pitch over the full
       height (``VDD`` at x = 9.68 + 10.8 i um, ``VSS`` at x = 6.08 + 10.8 i um)
     - 2
   * - ``sju_tile``
     - south
     - M5
     - ``s_chunk_*`` (402), ``s_job_*`` (19), ``s_credit_*`` (6), ``s_fetch_hold`` (2),
       ``s_tile_id`` (2), ``s_reset`` (1)
     - 432
   * -
     - south
     - M3
     - ``s_result_*`` (422), ``s_refill`` (12), ``s_scan_in`` and ``s_scan_ret_out`` (8),
       ``s_scan_en`` and ``s_test_mode`` (2)
     - 444
   * -
     - north
     - M5
     - The ``n_`` partners of the south M5 pins
     - 432
   * -
     - north
     - M3
     - The ``n_`` partners of the south M3 pins
     - 444
   * -
     - inside, at (45.47, 39.17) um
     - M5
     - ``clk``, reached from above
     - 1
   * -
     - whole area
     - M5
     - ``VDD`` and ``VSS``, 21 straps each, 0.12 um wide at a 4.32 um pitch over the full
       height
     - 2

The block has 3,852 signal pins (1,726 on M5, 2,088 on M7 and 38 on M4), and the tile
has 1,753. The DEF also marks the ends of the block's M8 straps at the east and west
edges as parts of the supply pins. Each north pin of a tile meets the pin of the same
name with the ``s_`` prefix on the tile above, at the same x and layer, and the floorplan
check of the routed tile found no pin apart from its partner. In the block the tiles join
7,008 nets in this way.

Power
-----

The block has one supply pair, VDD and VSS. Its supply pins are the M9 straps of its
mesh over the whole block, keep-out included (see "Floorplan"). Inside the block the
mesh feeds each tile through M6 and M7 straps down to the tile's M5 straps, and the
tiles of a column join their straps by abutment.

The static IR drop limit is 3% a rail, from the bumps to the cells. It is split as 2% at
the top, from the bumps to the tile pins and the strip's cells, and 1% in the tile, from
its M5 pins to its cells, because the two drops add. Each level is analysed at TT
(0.70 V) with the power of the sustained workload (the activity of ``test=sustained``),
and the percentages are of 0.70 V. In millivolts the drops below are also compared with
the shares of 0.63 V (12.6 mV and 6.3 mV) that "Giresun-SJU design plan", section "Power"
derives, together with the history of the grid. The drops of both levels stay within
their shares.

The block's drop is analysed with microbumps on the grid below, and its power grid was
sized for it. Land the chip's bumps over the block on this grid, or have the drop
analysed again with the chip's bump map over the block (``scripts/power_sources.py``
writes the feed points from the routed layouts). Each rail's bumps lie on a 43.2 um
square grid, offset from the other rail's by half a pitch in both directions, so the
nearest VDD and VSS bumps are 30.5 um apart. Each bump is a 16 um pad that feeds the M9
strap of its net nearest its grid point, at three points 6 um apart under the pad. Note
that two VDD pads of this grid, at (355.28, 270.0) and (398.48, 270.0) um, overlap the
keep-out, and that the pads of the east VDD column reach about 5.2 um past the east
edge. The tile is fed where the top's M6 straps of each net cross its M5 straps, in six
rows 13.05 um apart, as they lie over tile (0, 0).

.. list-table:: Feed points of the drop analysis (``flow/sju_top_power.toml`` and ``flow/sju_tile_power.toml``), in each level's coordinates
   :header-rows: 1
   :widths: 10 8 22 30 30

   * - Level
     - Rail
     - Feed points
     - x (um)
     - y (um)
   * - ``sju_top``
     - VDD
     - 70 bumps, 210 points
     - 9.68 + 43.2 i, i = 0 to 9, on M9
     - 10.8 + 43.2 j, j = 0 to 6, and 6 um either side
   * -
     - VSS
     - 54 bumps, 162 points
     - 27.68 + 43.2 i, i = 0 to 8, on M9
     - 32.4 + 43.2 j, j = 0 to 5, and 6 um either side
   * - ``sju_tile``
     - VDD
     - 126 points
     - 1.488 + 4.32 i, i = 0 to 20, on M5
     - 1.0 + 13.05 j, j = 0 to 5
   * -
     - VSS
     - 126 points
     - 1.296 + 4.32 i, i = 0 to 20, on M5
     - 2.088 + 13.05 j, j = 0 to 5

.. list-table:: Static drop (whole sign-off runs of the tile and of the top of release 1.1)
   :header-rows: 1
   :widths: 10 8 20 8 34 20

   * - Level
     - Rail
     - Drop
     - Share
     - Worst node, in the level's coordinates
     - Power analysed
   * - ``sju_top``
     - VDD
     - 1.40% (9.77 mV)
     - 2%
     - the VDD pins of tile (1, 0), at (150.096, 79.11) um
     - 270.5 mW, of it 19.39 mW in each tile
   * -
     - VSS
     - 1.55% (10.9 mV)
     - 2%
     - the VSS pins of tile (3, 0), at (350.352, 54.11) um
     - as above
   * - ``sju_tile``
     - VDD
     - 0.86% (5.99 mV)
     - 1%
     - a clock buffer near the south edge at (42.66, 6.48) um
     - 19.39 mW
   * -
     - VSS
     - 0.76% (5.35 mV)
     - 1%
     - the same buffer, at (42.66, 6.21) um
     - as above
   * - Both, added
     - VDD
     - 2.25% (15.8 mV)
     - 3%
     -
     -
   * -
     - VSS
     - 2.32% (16.2 mV)
     - 3%
     -
     -

The top's worst nodes on both rails lie on the supply pins of a tile. The added figures
are still an upper bound, because the tile's worst cell is fed through many points and
need not lie under the top's worst one.

Derivative sju16
----------------

The derivative ``sju16`` is the same block with four tiles a column, 16 tiles in all.
Its levels are the tile ``sju16_tile`` and the block top ``sju16_top``, built from the
same RTL with ``make CONFIG=sju16`` under build/sju16. Its ports, clocks, modes, port
budgets and SDC are those of the released block described above. The outlines differ:

.. list-table:: Outlines of the derivative (the LEF abstracts of its hand-off set)
   :header-rows: 1

   * - Level
     - Outline
     - Tiles
   * - ``sju16_tile``
     - 105.408 x 67.500 um
     - none
   * - ``sju16_top``
     - 461.808 x 329.400 um
     - 16, in four columns of four

The derivative's layouts keep the RTL's module names ``sju_tile`` and ``sju_top`` inside
the build, so the views under build/sju16/sju16_tile and build/sju16/sju16_top are not
for delivery. ``make CONFIG=sju16 handoff`` writes the derivative's set into
build/sju16/handoff/sju16_top, and the tile's alone into build/sju16/handoff/sju16_tile,
and renames every file as it is written (scripts/rename_handoff.py). The files are named
as in the released set with ``sju16_`` in place of ``sju_``, from ``sju16_top.gds`` to
``sju16_tile_ff.lib``, and the names inside them change as follows:

.. list-table::
   :header-rows: 1

   * - View
     - Renamed
   * - GDS
     - the structures ``sju16_tile`` and ``sju16_top``, and the block's 16 references to
       the tile
   * - LEF
     - the macro and its ``FOREIGN`` cell
   * - Liberty
     - the libraries (``sju16_tile_ss`` to ``sju16_top_ff``) and their cells
   * - Netlist
     - the modules, and the block's 16 tile instances, which instantiate ``sju16_tile``
   * - SPEF
     - ``*DESIGN``, and the tile pins' cell in the block's SPEF (``*D sju16_tile``)
   * - SDC
     - the file's name in the message for an unknown mode (the SDC names no cell)

The set also holds RENAMED.tsv, with the SHA-256 sum of each file before renaming, so
that the read-back can match the views with those that sign-off read. No file name, GDS
structure, LEF macro, Liberty library or cell, or Verilog module of the derivative's
set is also in release 1.1's set, so you can read both sets into one library, one
layout and one netlist. Both GDS files also hold the kit's cells under the kit's names,
and these are the same cells in both sets.

``make CONFIG=sju16 handoff-readback`` checks the set as it checks the released one,
with the block's 16 tiles, and also fails on any file of the set that still holds
``sju_tile`` or ``sju_top`` as a name. A name counts where no letter, digit or
underscore precedes it and no letter or digit follows it, so ``sju_tile_ss`` is caught
and ``sju16_tile`` is not. ``make CONFIG=sju16 test-handoff-readback`` adds a copy
whose block netlist instantiates its first tile as ``sju_tile`` again, and the read-back
must stop on it before timing.

In the release 1.2 run (runs/release_1.2.rst), ``make CONFIG=sju16 handoff`` wrote the
set on the layouts that the whole sign-off run of ``sju16_top`` timed. All ten LEF,
Liberty and SDC files came out the same on the second build, and the two GDS and the two
SPEF files differed in their dates alone. The read-back found no old name in its 19
files, matched the three tile views with those that sign-off read, and gave:

.. list-table::
   :header-rows: 1

   * - Item
     - Read-back
     - Sign-off
     - Difference
   * - ``setup/func/SS``
     - +11.75 ps
     - +11.61 ps
     - +0.13 ps
   * - ``output_setup/func/SS``
     - +89.12 ps
     - +89.26 ps
     - -0.13 ps
   * - ``hold/func/SS``
     - +10.92 ps
     - +10.92 ps
     - +0.00 ps
   * - ``output_hold/func/SS``
     - +99.74 ps
     - +99.79 ps
     - -0.05 ps
   * - ``setup/func/FF``
     - +142.69 ps
     - +142.71 ps
     - -0.03 ps
   * - ``output_setup/func/FF``
     - +226.00 ps
     - +225.97 ps
     - +0.03 ps
   * - ``hold/func/FF``
     - +6.30 ps
     - +6.30 ps
     - +0.00 ps
   * - ``output_hold/func/FF``
     - +42.43 ps
     - +42.41 ps
     - +0.02 ps
   * - ``setup/shift/SS``
     - +5169.09 ps
     - +5169.00 ps
     - +0.09 ps
   * - ``output_setup/shift/SS``
     - +5433.47 ps
     - +5433.60 ps
     - -0.13 ps
   * - ``hold/shift/SS``
     - +10.92 ps
     - +10.92 ps
     - +0.00 ps
   * - ``output_hold/shift/SS``
     - +99.74 ps
     - +99.79 ps
     - -0.05 ps

Its flat timing of the renamed views compared 24,208 tile pins at SS and 24,352 at FF.
The worst differences were -2.30 ps for setup at SS and +2.31 ps for hold at FF, both at
``n_refill[0]`` of tile (3, 0). On the first pass's layouts, with the set's own tile SPEF
in the flat run, 132 pin checks lay more than 10 ps above the views, up to +12.10 ps at
SS (``n_job_data[13]`` of tile (0, 0)) and +10.49 ps at FF; the views follow the routed
tile's SPEF, on which they were written. That run was not repeated at release 1.2.

In ``make CONFIG=sju16 test-handoff-readback`` on the same set, 4 of 4 cases passed: the
copy with the old tile name stopped before timing (``sju16_top.v holds sju_tile once``),
the copies without the tile's FF view and with a changed SDC stopped at the files stage,
and the copy with the late responses failed at the timing stage.

Figures of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

Where the derivative's figures differ from the released block's above, these hold for
``sju16_top`` (whole sign-off run and own checks of the release 1.2 run):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sju16_top``
     - ``sju_top``
   * - Mean clock arrival at the top's registers from ``clk``, SS
     - 409.2 ps
     - 385.7 ps
   * - Block insertion and skew at SS, every register counted
     - 494.3 ps, 68.6 ps
     - 490.9 ps, 89.8 ps
   * - Power at TT on the sustained run
     - 390.8 mW (21.5 mW a tile)
     - 270.5 mW (19.39 mW a tile)
   * - Static drop at the top, VDD and VSS
     - 1.57%, 1.66%
     - 1.40%, 1.55%
   * - Bumps in the feed point file, VDD and VSS
     - 88 and 77
     - 70 and 54
   * - Setup at SS and hold at FF at sign-off
     - +11.6 ps, +6.3 ps
     - +15.4 ps, +6.5 ps

With an ideal input edge, as the session that writes the FF view times them, the
derivative's response inputs into five response intake registers of columns 2 and 3
read -2.2 to -0.7 ps of hold at FF (``rsp_data[1611]`` worst); with the specification's
``BUFx4`` driver they keep at least +6.3 ps. Drive them with an edge no sharper than that
cell's, or keep 2.2 ps more hold at these ports in the chip, as for the released
block's job inputs.
