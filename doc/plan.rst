Giresun-SJU design plan
=======================

The Giresun-SJU sparse stream join unit merges sorted partial-product streams into
output rows and folds elements that share a coordinate. A row job names one to four
streams of (coordinate, value) elements, each strictly ascending. The tile that runs the
job fetches its streams chunk by chunk, merges them into one ascending sequence, sums
the values of equal coordinates with two's-complement wraparound, and writes the folded
row in words of up to four elements. The block ``sju_top`` holds four columns of
``TILES_PER_COLUMN`` merge tiles ``sju_tile`` and the control around them.
``TILES_PER_COLUMN`` is 3, so the block has 12 tiles (see "Sizing"). It is built in
ASAP7 at 1.47 GHz (680 ps at SS, 0.63 V, 100 C) as two hardened levels, the tile and the
top, with no macros other than the tiles. Ports, formats and the outcome of every
request are specified in "Giresun-SJU interface", and this plan describes how the block
meets them.

In this plan ``T`` stands for ``TILES_PER_COLUMN``, tile ``(c, k)`` is tile ``k`` of
column ``c`` counted from the south edge, and ``L`` is the crossbar's response time in
cycles. Figures measured on the design name the record they come from. Figures without
one are estimates and say so. Figures of the current layout come from the flow runs on
the present floorplan, which take the tile through routing and the top through routing
and an ECO stage, and from the project's own clock and cell checks on those layouts. The
tile's figures are from the run of commit c063c9c. The top's final layout, that of
release 1.1, comes from the flow run of commit 3a0c0a7, whose stages pad hold only where
it misses and whose ECO takes back the hold cells that the extracted wires do not need.
Earlier figures of the top name the run they come from (281e543 for release 1.0's ECO,
b6ce145 for its route stage, 19ef2d8 for its power grid). The timing is judged at three
corners of the kit: SS (0.63 V, 100 C), TT and FF (0.77 V, 0 C).

Normal operation
----------------

Descriptors arrive on the job port, one a cycle while ``job_ready`` is high. The job
sequencer collects the descriptors of one job (one row, one to four streams) and gives
the job to a tile with a free job slot. The column base of that tile's column keeps the
address and remaining count of each stream and sends the tile its job on the column's
job lane (row, stream mask, tile position).

The tile's stream buffers now have free slots. For each free slot the tile sends a
refill choice on its refill lane. The column base registers the refill lanes and turns
each choice into a fetch request on lane ``2c + (k mod 2)``. The tag of the request names
the tile, the stream, the buffer slot and the fill of the chunk. The crossbar answers on
the same lane. The response goes into the base's port register, which drives chunk slot
``k mod 2`` of the column's chunk bus, and the bus carries it north to the tile.

Inside the tile the chunk goes into its buffer slot and moves to the head of its
stream. The merge tree takes head chunks in key order, and match and fold sums equal
coordinates. The folded chunk is written into the tile's output queue, which packs its
remaining elements as it reads. The tile inserts the word into result slot ``k mod 2``
of the result bus, against a credit from the base, and the bus carries it south to the
column base. The base queues it and sends it on output lane ``2c + (k mod 2)`` with the
``source`` bit set to ``k div 2``. Each word that leaves returns one credit to its tile.
A job holds its job slot until the last word of its row reaches the column base.

Each tile holds a running job and one queued job, so the fetches of the next row start
before the current row ends.

While ``fetch_ready`` of a lane is low, the base raises that lane's bit on the fetch hold
bus, and the tiles of the lane keep their refill choices until it falls.

Tile
----

Data flows north from the column stop into the stream buffers, through the merge tree
and fold into the output queue, and back south on the result bus. A tile takes one
chunk every two cycles.

Column stop
~~~~~~~~~~~

The column stop is a band of registers along the tile's south edge. It registers the
north-bound chunk bus (two slots), the job lane, the result credits, the fetch hold bus,
the tile position and the core reset, and the south-bound result bus (two slots). It
takes a chunk slot or the job when the word's tile position equals its own, and the slot
then leaves on the north side empty. It inserts its own results into result slot
``k mod 2`` when the slot arriving from the north is empty and it holds a credit. The
tile reads its own fetch hold bit at its south pins, before the band register.

The refill lanes are the one exception to registering. Each tile drives refill lane 0 of
its south edge from a register and passes north lanes ``i`` to south lanes ``i + 1`` as
buffered wires, so a refill choice reaches the column base one cycle after it is made,
from any position in the column. The tile interface is specified in
"Giresun-SJU interface", section "Tile interface".

Stream buffers
~~~~~~~~~~~~~~

Each of the four streams has a head register, which feeds its leaf of the merge tree,
and two prefetched chunks behind it, all in flops. A response is written into the slot
that its tag names, in the cycle it arrives at the south pins, and chunks move to the
head in request order. As a chunk moves to the head, the fill from its tag marks the
slots after its real elements as pads. A stream that the job leaves out, or whose
descriptor has a count of zero, is finished as soon as the job is loaded.

The compare key is 17 bits (``{pad, coordinate}``). When a leaf takes a chunk, every pad
gets the key 0x1FFFF and the value 0. The bitonic network needs sorted chunks, and the
coordinates that memory returns in pad slots are arbitrary, so a pad must sort after
every real element. The interface leaves pad contents undefined, and this is the tile's
own choice. Element 0 of a chunk is never a pad.

Refill selector
~~~~~~~~~~~~~~~

Every freed buffer slot is announced to the selector at once. When the head is taken and
the next slot is full, the slot is announced one cycle before it frees, in the cycle the
chunk is chosen for the merge. The selector counts the announced slots of each stream
and sends one choice a cycle on the refill lane.

When freed slots of more than one stream wait to be sent, which happens at the start of
a row and after back-pressure, the refill rule decides the order. A stream with no head
chunk goes first. Otherwise the stream whose head chunk has the smallest last coordinate
will run dry first, so it is refilled first. The order is computed a cycle ahead from
the heads. The merge tree frees at most one slot every two cycles and the lane carries
one choice a cycle, so the refill lane never backs up.

While its fetch hold bit is set, the tile sends no choice and keeps counting, so after
the lane resumes the choices it kept leave in the order of the rule. The bit reaches
tile ``k`` ``k + 2`` cycles after ``fetch_ready`` falls (one register in the base and one
in each column stop below the tile). Choices sent in those cycles wait in the base's
refill queue and leave first, in the order they were sent.

Merge tree
~~~~~~~~~~

The merge tree has three two-input merge nodes: leaf A (streams 0 and 1), leaf B
(streams 2 and 3) and the root (the outputs of the two leaves). Each node holds four
sorted elements. At each step it takes the input chunk whose first key is smaller, runs
the bitonic merge of that chunk with its held four, emits the lower four in order and
keeps the upper four.

A node does not always wait for both heads. Input 0 is stream 0 at leaf A, stream 2 at
leaf B and leaf A at the root. In every cycle in which a node may start a step while both
of its inputs take part in the row, the take is decided as follows.

* With both heads present, the node takes the head whose first key is smaller, and
  input 0 when the two keys are equal.
* With one head present, the node takes it if the other input has given a chunk in the
  row and the head's first key is at or below the last key of the chunk last taken from
  it. The other input's next chunk is still in flight and cannot start below that key.
* Otherwise the node waits.

The node must take whenever the rule names a head, and must not wait for the other
chunk. At a leaf an early take is the choice that the two heads would give, because the
keys of a stream strictly ascend. At the root the waiting leaf's next chunk can start at
that key itself, so an equal key of the other leaf may leave first, which changes no
output. Once only one input takes part, because the job leaves the other out or the
other has given its last chunk, the node takes that input's head as soon as it is
present. The root may start a step in any cycle that does not follow one of its steps,
and the leaves in the cycles given below. In both cases the held four must be empty or
the node's output queue must have an entry free.

This two-input rule is correct. Take an element ``e`` of input X that the node has not
yet taken. Every element of X that was taken lies before ``e`` and is smaller. Every
chunk of input Y that was taken had a first key no larger than that of X's head chunk at
the time, which is not above ``e``. So of the elements taken, only those of Y's last
chunk can exceed ``e``, and at most three of them do. Those few are among the four
largest elements taken, which the node still holds, so no emitted element exceeds
``e``. Equal keys therefore leave the node next to each other.

In each leaf network the third-level compare-exchange of lower elements 0 and 1
(``u_back.u_lower01``) never swaps in a step whose chunk is written. The take rule keeps
the lowest held key at or below the first key of the chunk that the node takes, so the
second level already leaves the lowest key in element 0. Its 17-bit comparator and
49-bit multiplexers are area that the function does not need, and the RTL keeps them
because it is frozen. runs/survivor_proofs.rst proves the network's part of this. The
sequential part rests on the argument above and stayed undecided within its time bound.

A single node that takes one chunk from any of four streams cannot be correct. With head
chunks (1, 90, 91, 92), (2, 93, 94, 95), (3, 96, 97, 98) and (4, 5, 6, 7), the first four
outputs (1, 2, 3, 4) come from four different chunks, but after two steps such a node has
seen only two of them and must already emit four elements.

The root takes one chunk every two cycles, so the two leaves together never take more
than that. They share one compare network with two held registers. Leaf A may start a
step in even cycles and leaf B in odd ones, so each keeps its two-cycle recurrence and
the network is never asked for twice in one cycle. The held registers swap every cycle,
so the held four of the leaf in its first cycle are always in the same register. The root
has a network of its own.

Each leaf writes into an output queue of three chunks, and each entry is marked with its
row and the row's end. A leaf reserves its entry when it chooses a step, three cycles
before the write, because the merge pipeline cannot stall.

Each node's recurrence is two cycles. The held four and the new chunk pass three
compare-exchange levels of 49-bit elements, and the upper four return to the held
register. The first level and the upper half of the second level fit in the first
cycle, and the third level in the second. The held register and the input chunk
register feed the first level directly. The input choice, the row markers and the pad
handling depend only on the heads, so they are resolved a cycle ahead.

Each node knows from the job which of its inputs take part in the row. Its last take of
a row is the row boundary step. It emits its held four, and in the same step it loads
the next row's first chunk as its held four if that chunk is present, or goes empty if
it is not. A new row therefore costs no step, and a row is finished even when no job
follows it.

Match and fold
~~~~~~~~~~~~~~

Match and fold marks adjacent equal keys, including pairs across chunk boundaries, and
sums their values modulo 2^32. It compares the whole 17-bit key, so a pad never matches
a real element. Equal coordinates can only come from different streams, so a run of
equal keys holds at most four elements.

Fold looks ahead, not back. Each merged chunk waits until the next chunk of its row, or
the row's end, is known. A run that crosses the boundary is summed into the earlier
chunk and dropped from the later one, which keeps every word at four elements or fewer
and puts each folded element in the group of its run's first position, as the row result
in "Giresun-SJU interface", section "Row result" requires.

The fold decisions are registered first, and the sums get a cycle of their own after
them. The folded chunk is then written into the output queue with a keep mask.

Compaction
~~~~~~~~~~

Compaction removes the folded and padded slots. The output queue does it as it reads,
packing the kept elements from element 0 and setting the rest to zero, so a word leaves
with one to four elements and their count. A chunk that is left empty is not written.
The row-end flag goes on the write that holds the row's last real element, and a row
with no real element gives one write with a count of zero and the flag.

Output queue and result insertion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output queue holds five compacted words until the column stop can insert them. The
root reserves an entry for every chunk it emits, because the fold and compaction behind
it cannot stall. A word is inserted into result slot ``k mod 2`` when that slot arrives
empty from the north and the tile holds a credit, and the insertion spends the credit.
The tile counts its credits up to 31. A tile writes at most one word every two cycles.
At ``T`` = 3, slot 0 carries the words of tiles 0 and 2 and slot 1 those of tile 1, so
a slot can carry the whole output of its tiles while the output lane is not held.

Top
---

The top holds the job sequencer at the centre of the south strip, a column base under
each column, the register ring node at the west end of the strip, and the wrappers.

Job sequencer
~~~~~~~~~~~~~

The job sequencer takes stream descriptors and groups them into jobs, as
"Giresun-SJU interface", section "Job descriptor" defines. It keeps the job count of
every tile (0, 1 or 2, the running and the queued job) and gives each new job to an idle
tile if there is one, or else to a tile with one job, in turn from the tile after the
last one chosen. Tiles are taken in the order ``4k + c``, so consecutive jobs go to
different columns. A tile's count falls when its column base sees the last word of the
tile's row arrive. ``job_ready`` comes from a flop with a two-entry skid buffer behind
it, so the port meets its budget without a combinational path from the tiles.

Column base
~~~~~~~~~~~

Each column has one column base in the strip below it. It holds four groups of logic.

Fetch requests
   The base holds the address and remaining count of every stream of its tiles. It
   registers the refill lanes, because they arrive late through the tiles'
   feedthroughs, and keeps the choices of each lane in a queue in arrival order, with
   one entry for every free buffer slot of the lane's tiles. After reset the queue holds
   two choices a stream, for the two free slots. The oldest choice whose stream has
   chunks left becomes a request on lane ``2c + (k mod 2)``, and a new choice goes
   straight to the fetch port register when nothing older can be served. Choices from
   the two tiles of a lane that arrive in one cycle are queued alternately. The tag
   carries the tile, the stream, the buffer slot, the fill and the last-chunk flag, so
   the response needs no lookup. Requests of one stream leave in stream order.

Response intake
   Each response is judged on its way into the port register of its lane, and the port
   registers of lanes ``2c`` and ``2c + 1`` drive chunk slots 0 and 1 directly. The
   response lanes have no ready. They can be credit-based because a request is sent only
   against a free buffer slot, so every response is taken. A response whose tag names
   another column, a tile position that is not built or a tile on the other lane is
   dropped and counted in ``DROP_LANE``. A response for a slot with no request
   outstanding is dropped and counted in ``DROP_UNSOLICITED``.

Output collection
   Result slots 0 and 1 arrive at the base from tile 0 and go through a queue onto
   output lanes ``2c`` and ``2c + 1``. The base sets ``source`` from the tile position
   in the word, returns the tile's credit when the word leaves, and counts the rows
   whose last word has left in ``ROWS_DONE``.

Column roots
   The base drives the roots of the column's tile position, reset, fetch hold and scan
   chains. Fetch hold bit ``j`` is a register of the inverse of ``fetch_ready`` on lane
   ``2c + j``.

Registering the refill lanes costs one cycle of the fetch round trip, and sending the
chunk slots straight from the response port registers gives it back, so the round trip
is ``k + 5 + L`` at the ports (see "Throughput").

Lanes are bound to columns. A row's words stay on one lane and in order, and the tiles
that write a lane can interleave their words. The ``source`` bit is what tells them
apart. At ``T`` = 3, lane ``2c`` carries tiles 0 and 2 and lane ``2c + 1`` carries tile 1
alone. Two passes of one output row (a wide row split into two jobs) can run on tiles 0
and 2 of one column, and their words then interleave on one lane with the same ``row``
and different ``source``.

Lanes are not steered to arbitrary columns, because the response lanes have no ready.
Each column would need a landing queue for every outstanding fetch (24 chunks of about
200 bits at three tiles a column, about 4,800 flops), and about 1,600 bits would cross
the south strip each way. The crossbar must therefore return each response on the lane
of its request, which "Giresun-SJU interface", section "Response" states as an
integration rule.

Output credits
~~~~~~~~~~~~~~

The credits that each tile gets after reset and the storage of each output lane are set
together. A credit must cover a word from its insertion until it leaves the block and
the credit is back at the tile. At position ``k`` this takes ``2k + 4`` cycles while the
lane moves a word every cycle.

.. list-table:: Credit round trip at position ``k``
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - Insertion into the tile's own result register
     - 1
   * - Result bus down through the column stops below
     - ``k``
   * - Output port register at the base
     - 1
   * - Credit register at the base
     - 1
   * - Credit bus up to the tile
     - ``k + 1``
   * - Total
     - ``2k + 4``

A tile inserts at most one word every two cycles, so it needs ``k + 2`` credits to keep
inserting for the whole round trip. Tiles 0, 1 and 2 get 2, 3 and 4 credits, which the
base sends one a cycle after the column leaves reset. While ``out_ready`` is low, every
word that the credits allow must find room in the base, so each lane's storage equals
the credits of its tiles. At ``T`` = 3, lane ``2c`` holds 6 words (the port register and
a queue of 5) for tiles 0 and 2, and lane ``2c + 1`` holds 3 words (the port register and
a queue of 2) for tile 1.

Register ring node
~~~~~~~~~~~~~~~~~~

The ring node holds the block's control and status registers (see
"Giresun-SJU interface", section "Register ring") in the ``ring_clk`` domain. It passes
every ring word on one cycle later and acts on the frames addressed to it.
``CONTROL`` is sent to the core through a toggle handshake after every write and after
either reset ends. The counters and ``idle`` live in the core domain and are copied into
the ring domain continuously, one handshake after another. Only the core reset clears
that copy: it runs on through a ring reset, so the first frame after one reads the
counters and ``idle`` as they are.

Wrappers
~~~~~~~~

Reset synchronizers (``sju_reset_sync``), data synchronizers (``sju_sync``), clock
gates (``sju_clock_gate``) and the test-mode reset mux (``sju_reset_mux``) each sit behind
a module of their own, so that the cells they use can change in one place. The reset mux
is built from kit cells (an inverter and an AO22), because a mux that synthesis builds
from the asynchronous reset pin gets a consensus term. Through that term the pin still
reaches the registers with ``test_mode`` held at 0, and the crossings check then fails.

Clocks, resets and modes
------------------------

``clk`` and ``ring_clk`` are asynchronous. Mode ``func`` runs ``clk`` at 680 ps and
``ring_clk`` at 5 ns. Mode ``shift`` runs both at 10 ns with ``scan_en`` at 1. Setup
uncertainty is 20 ps and hold uncertainty 8 ps in both modes, with 5% OCV.

Every flop is a scan flop, except the synchronizer flops. Every register bank with an
enable is behind a clock gate whose test enable is ``scan_en``. ASAP7 scan flops have no
asynchronous reset, so every register resets synchronously. Every clock-gated bank with
a reset value has its gate enabled during reset, so that the bank sees the clock edges
that clear it.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

Each reset synchronizer passes assertion as well as release through two plain flops in
its destination clock. Every register behind it then sees the reset on the same edge.
With an asynchronously asserted reset, an edge near the reset could clear one flop of a
handshake and not its partner, and the other domain would see a transfer that was never
sent. ``test_mode`` bypasses the reset synchronizers, and their flops are left off the
scan chains.

Each reset has one synchronizer in each clock. ``rst_n`` is synchronized into ``clk``
for the core and into ``ring_clk`` for the ring's half of each transfer, and
``ring_rst_n`` the other way round.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

A core reset alone clears every tile and the core domain of the top, and the port
behaviour in "Giresun-SJU interface", section "Resets" follows from it. The ring keeps
running and reads ``core_in_reset`` as 1. A ring reset alone returns the ring registers
to their reset values and clears the ring node's frame state while the core runs on.
While the ring is in reset its node takes no word from ``ring_in_valid`` and holds
``ring_out_valid`` low.

The control transfer is cleared from both sides, and the status transfer from both
sides by the core reset alone. The destination half of a transfer is held clear while
its clear, synchronized into the destination clock, is asserted: either reset for the
control transfer, the core reset for the status transfer. The source keeps its toggle
and data steady until the destination half is held clear, and learns this through a
synchronizer that brings the destination's clear back into the source clock
(``u_core_clear_to_ring``, ``u_status_clear_to_core``), so the order holds at any ratio
of the two clocks. Only then is the source half cleared. Without this order a fast
source (the core) would clear its toggle while the slow destination (the ring) was
still sampling it, and the destination would see a false toggle.

Control registers after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``CONTROL`` is transferred to the core again after either reset ends, so the two copies
agree after any reset.

* After a core reset the core starts from the reset value of ``CONTROL`` while the ring
  still holds the written value. The ring sends it again when it sees the core out of
  reset, and ``job_ready`` stays low until that transfer has been taken.
* After a ring reset the ring reads the reset values while the core keeps the last value
  written. The reset values take effect in the core with the first transfer after the
  ring reset ends, which the ring starts itself.

``control_pending`` in ``STATUS`` is 1 from the start of a transfer until the core has
taken it.

Reset minimum lengths
~~~~~~~~~~~~~~~~~~~~~

"Giresun-SJU interface", section "Resets" gives the minimum lengths. They are derived as
follows.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Reset
     - Term
     - Cycles
   * - ``rst_n``
     - Synchronizer: two flops and the first cleared register
     - 3 ``clk``
   * -
     - Longest response time of the crossbar (integration limit)
     - 64 ``clk``
   * -
     - Reset chain up a column, registered in every column stop
     - ``T + 1`` ``clk`` (4 at ``T`` = 3)
   * -
     - Sum at ``T`` = 3, rounded up to the stated length
     - 71, stated as 96 ``clk``
   * -
     - Ring half of each transfer: synchronizer, cleared register and an asynchronous edge
     - 4 ``ring_clk``
   * - ``ring_rst_n``
     - Ring side: synchronizer, cleared register and an asynchronous edge
     - 4 ``ring_clk``
   * -
     - Core half of each transfer, the same terms in ``clk``
     - 4 ``clk``

The core reset must last until every response to a request sent before it has arrived,
so that no late response is taken into a new row's slot. The last request can be taken at
the third ``clk`` edge after ``rst_n`` falls, and its response arrives at most 64 cycles
later. The tiles enter and leave reset up to ``T + 1`` cycles after the base, and the
whole column must be in reset together for that time. The 25 cycles above the sum are
margin for the port registers on both sides of the crossbar and for an asynchronous
edge at each end of the reset.

The source half of a transfer from the core waits for the ring to confirm that its half
is clear. That takes at most 4 ``ring_clk`` cycles and two ``clk`` cycles, about 22 ns
or 32 ``clk`` cycles in ``func``, and it runs during the 96-cycle reset. For a ring
reset the confirmation from the core comes back at most one ``ring_clk`` cycle after the
ring's own synchronized reset, because the core half is clear within 4 ``clk`` cycles
(2.7 ns), so it fits in the 4 ``ring_clk`` cycles.

Assertions in the RTL
~~~~~~~~~~~~~~~~~~~~~

Every assertion in the RTL is concurrent and is disabled while its unit's reset is
asserted or unknown. It judges the cycle eight cycles back and counts it only if the unit
was out of reset then. A reset that is asserted at the block's pins from the start
reaches every unit within eight cycles, so a four-state run or a run from a random start
never judges the state before the reset. An unknown value in a checked term counts as a
violation once the unit is out of reset.

Scan
----

The block has 17 scan chains. Chains 0 to 15 are on ``clk``, four through each column,
and chain 16 is on ``ring_clk`` and holds the ring node. Every chain runs in one clock
domain. Shift runs at 100 MHz on both clocks, and the scan ports have 40% of the shift
period as their budget.

Each tile carries four chain segments from south to north and four return wires from
north to south. The chains of a column pass every tile going north, turn in the margin
above the column, and come back south on the return wires. The top ties the north
inputs of the column's top tile and joins its scan outputs to its scan returns there.
Each column base adds its own flops to the column's chains, and the job sequencer's
flops go on the chains nearest to it.

``scan_en`` and ``test_mode`` cross each tile as buffered feedthroughs, not registers. A
registered scan enable would load the chain bit passing through it in shift and drop
the enable at the first 0. The top gives ``scan_en`` a buffer tree of its own in the
strip.

Each tile has 8,160 scan flops, 2,040 on each of its four chains. A chain of a column
therefore holds 6,120 tile flops and its share of the top's flops, at most 1,236 in the
stitch of the flow run of commit b6ce145 (floorplan check), so at most 7,356 flops. One
load takes about 74 us at 100 MHz.

Floorplan
---------

Tile
~~~~

.. list-table:: Tile size (floorplan log and route summary of the flow run of commit c063c9c)
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Synthesized cells
     - 20,561, of which 8,160 registers
   * - Cell area with scan flops in place
     - 4,323.0 um2
   * - Outline
     - 90.288 x 78.30 um, 61.9% of the core before placement, fixed at RTL freeze
   * - Die area
     - 7,069.6 um2
   * - Routed cells
     - 27,092, 4,973.9 um2, 71.2% of the core

The width is 209 steps of 0.432 um (the site and the M3 and M5 pitches), so that the
tracks line up from tile to tile and with the top. The number of steps is set by the
block's aspect ratio (see "Block" below). The height follows from the cell area with
scan flops in place at 62% utilization, which is 6,972.6 um2 of core. Over the 89.856 um
of the core width that is 77.60 um, or 78.14 um with the core margins, which rounds up
to 78.30 um in whole pairs of rows (0.54 um).

The column stop is a band along the south edge, 5.94 um high, which holds its 861 cells
(313.3 um2) at 60% density (floorplan log of the flow run of commit c063c9c). The chunk
bus is registered in the band and runs on to the north pins, and the result bus enters
at the north pins and is registered in the band. The stream buffers sit against the
band, and the merge tree, fold and output queue sit above them.

.. list-table:: Tile edge pins, each edge
   :header-rows: 1
   :widths: 60 40

   * - Group
     - Pins
   * - Chunk bus (2 valid, 2 x 200 data)
     - 402
   * - Result bus (2 valid, 2 x 210 data)
     - 422
   * - Job lane, credits, fetch hold, refill lanes
     - 19 + 6 + 2 + 12
   * - Tile position, reset, scan and return, ``scan_en`` and ``test_mode``
     - 2 + 1 + 8 + 2
   * - Total
     - 876

About 880 nets cross the tile from edge to edge, on M3 and M5 at the same x at both
edges. Across 90.288 um, M3 at a 36 nm pitch gives 2,508 vertical tracks and M5 at 48 nm
gives 1,881, so the pins take about 20% of the 4,389 vertical tracks of the two layers.
The supply straps and their clearances take some of the M5 tracks, and the floorplan
stage of the flow run of commit c063c9c places one pin in 4.9 free tracks on M3 and one
in 3.7 on M5. Every north pin has its south partner at the same x and layer, on the
track grid of its layer. The pins of one bus stay together, in the order of the band's
registers, so each bus crosses the tile in a straight group of tracks. The clock pin is
an M5 shape near the centre of the tile, which the top reaches from above. The tile
routes signals on M2 to M5 and reaches the cells' M1 pins by vias from M2, because the
router's own M1 jogs leave a cell's V0 narrower than the M1 over it (V0.M1.AUX.3).

Block
~~~~~

.. list-table:: Block floorplan (floorplan log of the flow run of commit c063c9c)
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Outline
     - 401.328 x 288.36 um (1.39:1), fixed at RTL freeze
   * - Die area
     - 115,726.9 um2
   * - Columns
     - left edges at x = 5.184, 105.408, 205.632 and 305.856 um, 90.288 um wide, 9.936 um
       channels
   * - Columns 0 to 2
     - tiles from y = 39.96 to 274.86 um, 10 um margin above for ties and scan loop-backs
   * - Column 3
     - tiles from y = 14.96 to 249.86 um, 5 um margin above, under the keep-out
   * - South strip
     - 39.96 um under columns 0 to 2, 14.96 um under column 3
   * - Keep-out
     - 40 x 30 um at the northeast corner (x = 361.328 to 401.328, y = 258.36 to 288.36)
   * - Routing
     - signals on M1 to M7, the power mesh on M8 and M9

The width is 4 x 90.288 um of tiles, three channels of 10 um and 5 um at each side
(401.152 um), rounded up to whole steps of 0.432 um (401.328 um). The column edges are
rounded to the same grid, which makes the channels 9.936 um. The height of columns 0 to
2 is the 39.96 um strip, three tiles of 78.30 um, a 10 um margin and 3 um at the north
edge (287.86 um), rounded up to whole pairs of rows (288.36 um). The keep-out takes the
site of column 3's top tile, so column 3 is stacked 25 um lower on a 14.96 um strip,
and its 5 um margin ends 3.5 um below the keep-out. The keep-out is reserved for the
die's thermal sensor and process monitor. It holds no cells and no signal routing, and
only the M8 and M9 power mesh crosses it.

The requirement asks for an outline of about 1.4:1, and the tile width is chosen to meet
it. For tiles of width ``w`` and height ``h`` on a strip of height ``s``, the block is
4w + 3 x 10 + 2 x 5 um wide and s + 3h + 10 + 3 um tall. The tile's core area is fixed
by its cell area at 62% utilization, so a wider tile is a shorter one. A width-to-height
ratio of 1.4 then gives a tile about 90.4 um wide, and the nearest whole number of
0.432 um steps is 209 (90.288 um). With the tile height, the block width and the strip
rounded up to their grids, the block comes to 1.39:1.

The strip under columns 0 to 2 is as high as the top's cells need at 62% utilization,
with the notch that column 3 takes out of it added back. The top's cell area with scan
flops in place is 8,355.1 um2 (floorplan log of the flow run of commit c063c9c), so the
strip needs (8,355.1 / 0.62 + 25 x (90.288 + 10)) / 401.328 = 39.83 um. Columns 2 and 3
share the east half of the strip, column 3's fetch state included, and that half sized
on its own (3,011.0 um2) needs 36.70 um. The higher figure, rounded up to whole pairs of
rows, gives 39.96 um, and column 3's strip is 25 um lower at 14.96 um. Soft blockages
over the channels and the column tops keep the strip's logic in the strip. The first
placement, at four tiles a column on a 40 um strip with the channels open, put column
0's fetch state in the channel next to it, up to 300 um from its pins, and the fetch
ports missed timing (runs/placement.rst). The placement of runs/placement.rst, made at
the earlier outline of 416.88 x 277.56 um, filled the strip to 66.6%. The repairs of the
later stages place most of their buffers in the strip. With hold repaired by chains of
``BUFx2`` the top of the flow run of commit 37315f5 held 20,888 hold buffers, and the
floorplan check found the strip 85.8% full, above the 55% to 80% that it allows. With the
kit's hold buffers (see "Clock tree") the final top of the flow run of commit 281e543
held 13,943 hold cells, and the strip was 79.7% full. With the hold repair of "Clock
tree", section "Hold repair", the final top of the flow run of commit 3a0c0a7 holds
6,307 hold cells (468.1 um2), and the strip is 76.0% full. Registers take 47.2% of the strip, other logic 22.0%, hold cells
3.6% and the clock tree 3.0% (``check-cells-top``).

Column 3's fetch state (the address and remaining count of its tiles' streams, 1,410
cells and 510.1 um2 in the floorplan log) sits in a region 8.10 um high in the strip
under column 2. Column 3's port registers, chunk slots and output queue stay under it,
next to its pins. Between the two parts pass the requests of column 3's two lanes and
the issue, room and busy signals of its refill queues, 134 nets at the ports of
``sju_fetch_state``. The 14.96 um strip has about 960 horizontal tracks on M2, M4 and
M6. At the earlier outline, with a 13.88 um strip, the placement estimated the top's
tightest spot at 102% of the routing capacity, in column 3's strip, and found the level
routable (runs/placement.rst). The job sequencer and the ring node use the rest of the
strip under columns 0 to 2.

Ports follow the data. Each column's response, fetch and output lanes and its four scan
chains leave the south edge under that column. The job port, ``clk``, ``rst_n``,
``scan_en`` and ``test_mode`` sit at the centre of the south edge. The ring ports,
``ring_clk``, ``ring_rst_n`` and chain 16 sit on the west edge next to the ring node.

.. list-table:: Block pins by edge
   :header-rows: 1
   :widths: 44 14 42

   * - Interface
     - Pins
     - Place
   * - Response lanes ``2c``, ``2c + 1`` (``rsp_valid``, ``rsp_data``)
     - 2 x 203
     - south, under column ``c``
   * - Fetch lanes ``2c``, ``2c + 1``
     - 2 x 50
     - south, under column ``c``
   * - Output lanes ``2c``, ``2c + 1``
     - 2 x 211
     - south, under column ``c``
   * - Scan chains ``4c`` to ``4c + 3``
     - 8
     - south, under column ``c``
   * - Job port
     - 66
     - south, centre
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - 4
     - south, centre
   * - Ring ports, ``ring_clk``, ``ring_rst_n``
     - 36
     - west, next to the ring node
   * - Scan chain 16
     - 2
     - west, with the ring ports

Each column has 936 pins in about 100 um of the south edge. On M5 and M7 (48 and 64 nm
pitch, 2,088 and 1,566 tracks) that is about a quarter of the vertical tracks, and the
port registers sit right above their pins.

Layout flow
-----------

Both levels are built stage by stage, each stage starting from the database of the one
before. The tile is placed with a buffer at each of its 835 ports that meet logic, given
its clock tree, routed on M2 to M5, filled and extracted, and its views are written from
the routed database ("Giresun-SJU integration notes", section "Hand-off views"). The top
reads the tile through these views, the SS view at SS and the FF view at FF, and through
its LEF.

.. list-table:: Stages of the top
   :header-rows: 1
   :widths: 20 80

   * - Stage
     - Work
   * - Placement
     - Global and detailed placement with ideal clocks, scan chains stitched by location,
       and soft blockages over the channels and column tops that keep the logic in the
       strip.
   * - Clock tree
     - The tree, the tile clock pins evened out, setup and hold repair, then a buffer at
       each port that still meets logic (67 ports in the flow run of commit 19ef2d8),
       every port net kept from later repairs, and the repairs again.
   * - Global route
     - Routing on M2 to M7, the tile clock pins evened out again on the global routes,
       repair, and a second full route for a fresh count of overflow.
   * - Detailed route
     - Routing on M2 to M7, which reaches the cells' M1 pins by vias from M2, because
       the router's own M1 jogs leave the cells' V0 cuts narrower than the M1 over them
       (V0.M1.AUX.3). It starts only with at most 60 gcell edges over and setup no worse
       than -10 ps at SS, because the detailed router clears a few edges that are over
       by one or two tracks.
   * - Fill
     - Fill and decap cells, then a wire over the pins of every abutted net
       (``flow/abutment.tcl``), so that extraction gives these nets parasitics.
   * - Extraction
     - Parasitics of the routed wires. Each driver over its slew limit, clock drivers
       included, takes the next faster threshold voltage.
   * - ECO
     - The drivers of neighbouring tile clock pins stepped to another threshold voltage,
       the drivers of the port registers' clock branches given the threshold voltage
       that matches them to the mean arrival at SS and FF, the hold cells that the
       extracted wires do not need removed or downsized, then repair on the extracted
       wires in up to three rounds, each kept only where it gains, with only the nets it
       changed routed again (``flow/sju_top/eco.tcl``). Its gate times the result on
       the open extractor's wires, which agree with sign-off's.

Repair on the global routes leaves alone the 1,752 nets that no pin reads, the north
outputs of the top row of tiles. It had buffered 572 of them, with buffers that drove
nothing (runs/sju_top_closure.rst).

In the flow run of commit b6ce145 the global route of the top ended 26 gcell edges over,
and detailed routing left no violation of the router's rules. The abutted nets are the
7,008 nets that join a north pin of one tile to the south pin of the tile above. The
routed top had +3.5 ps of setup at SS and +6.7 ps of hold at FF in the route stage's
timing, which reads the SDC before the wires. The ECO of the flow run of commit 281e543
reads the SDC after the extracted wires, as sign-off does, and starts from +2.8 ps. It
stepped two tile pin drivers and kept the first of its repair rounds, and its gate reads
+2.8 ps of setup and +6.7 ps of hold on the final wires. The figures of every stage
are in runs/sju_top_route.rst and runs/sju_top_closure.rst. The block's GDS is merged from the ECO's layout and
the tile's own GDS.

Clock tree
----------

Each level has one tree on ``clk``, built from LVT ``BUFx12`` buffers with a skew bound
of 50 ps and clock wires estimated on M5. ``ring_clk`` has a small tree of its own from
the west edge to the ring node (125 sinks and 21 buffers in the flow run of commit
19ef2d8).

The tile's tree runs from its clock pin near the centre of the tile to its 8,160
registers. The tile's views give its insertion delay as ``max_clock_tree_path``, 168.4 ps
at the smallest input slew in the SS view, 125.4 ps at TT and 102.2 ps at FF.

The top's tree starts at the ``clk`` pin at the centre of the south edge. It takes the
tiles' clock pins as sinks with the insertion delay of their views, so it reaches them
earlier than the top's own registers by that delay, and the registers of both levels
fall in one window. Column 3's tiles sit 25 um lower, and the tree balances them with the
rest. Two more buffers ahead of every tile pin then clock the tiles about 40 ps after the
bases at SS. The result bus from each column's bottom tile into its base keeps over
200 ps of setup, but with the tiles clocked no later than the bases it needed hold cells
on most of its bits at FF, and the strip overfilled. The paths from the bases into the
tiles keep over 110 ps of setup and 28 ps of hold to pay for the lag
(runs/sju_top_closure.rst, section "The tile routed from M2, and the tiles clocked after
the bases"). In the flow run of commit 19ef2d8 the tree has 16,798 sinks (16,786 registers and
the 12 tile pins) and 965 buffers.

.. list-table:: Clock targets, and the clock checks of the final layouts (flow of commit 3a0c0a7)
   :header-rows: 1
   :widths: 40 18 21 21

   * - Target
     - Limit at SS
     - Measured at SS
     - Measured at FF
   * - Insertion from the tile clock pin, every instance
     - 150 to 190 ps
     - 169.6 to 184.9 ps
     - 96.8 to 110.8 ps
   * - Skew within a tile
     - at most 60 ps
     - 15.3 ps
     - 14.0 ps
   * - Skew across the block
     - at most 120 ps
     - 89.8 ps
     - 60.0 ps
   * - Insertion from the block ``clk`` pin
     - at most 650 ps
     - 490.9 ps
     - 307.4 ps
   * - Difference between the clock pins of abutted tiles
     - at most 20 ps
     - 14.9 ps
     - 15.8 ps
   * - Port registers of each budgeted group from the reference register
     - within 15 ps (at SS and FF)
     - -3.7 to +13.6 ps
     - -9.4 to +8.8 ps
   * - Tile registers, from the block ``clk`` pin (the tiles' lag)
     - no limit of its own (skew across the block bounds it)
     - 453.3 to 490.9 ps
     - 276.2 to 307.4 ps

The measured figures are from ``check-clocks-tile`` on the routed tile and
``check-clocks-top`` on the top after its ECO, in mode ``func`` (mode ``shift`` gives the
same). Each run loads one corner, reads the extracted wires (the open extractor's at the
top) and then the SDC, and takes the late arrival of every register's rising clock edge.
The top's check puts the tile's own figures behind the arrival at each tile clock pin.
At SS the tile pins are reached 283.7 to 306.0 ps after ``clk``, the top's own registers
lie between 401.1 and 428.3 ps, and the registers of the whole block between 401.1 and
490.9 ps. At FF the block's registers lie between 247.4 and 307.4 ps.

Since every tile register lies 150 to 190 ps behind its tile's pin, the top tree must
place the tile pins within 80 ps of each other, so that the tile's 40 ps insertion window
(150 to 190 ps) and the spread of the pins stay within the 120 ps of the block. The top's own registers
fall about 40 ps ahead of the tile registers, which lie about 180 ps behind the tile
pins. The tile pins are at most 460 ps (650 less 190) from the block pin.

An abutted path between tiles is a clock-to-output and a short wire between two band
registers at the same place in identical tiles. The top therefore keeps the pins of
adjacent tiles in a column within 20 ps. Each tile closes hold on its inputs with data
changing at its own reference edge (a minimum input delay of zero) and 10 ps to spare,
while a neighbour's data comes a clock-to-output and a wire after that neighbour's edge,
so a launching tile clocked up to 20 ps early needs no hold repair at the top.
``flat-timing`` checks hold through every tile pin at FF on the final layout. To keep
the pins that close, each tile pin that the tree reaches more than 8 ps before the
latest gets a ``BUFx12`` beside the cell that drives it, up to four a pin
(``flow/sju_top/tile_pins.tcl``). The buffer goes beside the driver so that the long
wire to the pin keeps a strong driver. This is done on the tree's placement estimate and
again on the global routes, which come nearer the final wires. In the flow run of commit
b6ce145 the tree stage added 2 such buffers and the route stage 12.

The estimates still miss the extracted wires by up to about 10 ps a pin, and the routed
top of that run had a step of 20.5 ps between neighbours. The ECO therefore reads the
extracted wires and steps the drivers: the early pin of the widest step gets the next
slower threshold voltage on its driver, or else the late pin the next faster one, until
no step is over 14 ps. The flavours share footprint and pins, so the routed wires stay.
Two steps brought the widest from 20.9 ps to 13.5 ps at SS (18.4 ps at FF) in the flow
run of commit b6ce145. The steps are judged at SS alone. On the final layout the widest
is 14.9 ps at SS and 15.8 ps at FF (table above). In flat
timing of the final layout the worst slack through any tile pin is +67.1 ps of setup at
SS and +16.6 ps of hold at FF (``flat-timing``, see "Giresun-SJU integration notes").

Port registers
~~~~~~~~~~~~~~

The port budgets count from the register nearest the mean clock arrival, which
sign-off picks at each corner (``at_mean_arrival`` in ``flow/sju_top.sdc``). A port
register clocked later than the reference gives an input path more setup and needs
more hold padding at FF, and one clocked earlier the reverse. The port registers sit
behind their lanes' clock gates on branches as deep as the rest of the tree, but a
branch whose last cells have another threshold voltage than the tree's scales
differently from FF to SS, so that a cluster clocked with the mean at SS can be late
at FF. The ECO therefore gives the cell that drives each cluster of port registers
(a leaf buffer or a clock gate) the threshold voltage, of SLVT, LVT and RVT, that
brings the cluster's mean arrival nearest the mean of the top's own registers at both
corners (``flow/sju_top/port_clocks.tcl``). The cost of a choice is the larger of the
cluster's two offsets from the mean, at SS and at FF, without derates, and a change is
kept only where it lowers that by more than 0.5 ps. The twins share footprint and pins, so the routed
wires stay. In the flow run of commit 3a0c0a7, 57 of the 207 drivers changed, and the
response registers lie -3.7 to +8.1 ps from the reference at SS and -8.8 to +5.4 ps at
FF. The same flow without the step gave -7.4 to +11.2 ps and -8.2 to +7.9 ps. The step
does not reach a single register within a cluster, and the furthest register of any
group is the results' ``u_output_lane.u_pointers.q[4]`` of column 0, lane 0, at +13.6 ps
at SS (+11.3 ps for the furthest without the step). With the step the flow kept 91
fewer hold cells and 3.2 ps less setup at SS (runs/sju_top_hold_recovery.rst). The clock check holds every
budgeted group within 15 ps of its reference at every corner and mode, and lists the
groups by column and lane (``port_groups_CORNER_MODE.rpt``).

The scan group's registers are the first flops of the 16 chains on ``clk``, which
placement picks by location alone. Where a chain's first flop lies more than 10 ps from
the mean at SS or FF, the ECO moves the flop nearest the mean among the chain's next 32
to the front (``scan_heads_near_mean`` in ``flow/sju_top/port_clocks.tcl``). Three scan
inputs then change their driving nets, each keeping the hold cells of the net it takes,
and the router reroutes those nets with the ECO's other changes; the scan shift check
traces the chains from the final netlist.

A single port register can stay late where its leaf buffer is already the fastest twin.
The ECO moves the clock pin of each port register still more than 12 ps from the mean,
at SS or FF, to the leaf net nearest the mean within 30 um that hangs below the same
clock source (the port, or the same clock gate) and clocks only flops, where that gains
more than 2 ps (``move_late_port_registers``); both leaf nets are rerouted.

Note that a setup or hold report of a port path shows a larger gap, because it takes
the reference's late arrival against the register's early one. With 5% derates on
about 400 ps at SS, that alone is about 40 ps, and about 24 ps at FF, and the timer
credits no common path between a reference pin and a register.

Hold repair
~~~~~~~~~~~

Hold at the top has no margin of its own at the ports. The input budgets have a
minimum input delay of zero from the reference register, and between branches of the
tree the 5% early and late derates open a gap of about 24 ps at FF (5% of about 240 ps
on each side), well above the 8 ps of hold uncertainty. Most hold cells therefore sit on the response inputs, on the
result bus from each column's bottom tile into its output lanes, and on the scan paths
of the fetch state.

The platform's cell pattern ``*xp*`` also bars the kit's hold buffers (HB1xp67 to
HB4xp67). The top's hold repair may take them (``flow/sju_top/hold.tcl``), while other
repairs keep to the platform's cells. An HB4xp67 gives about twice the delay of a
``BUFx2`` at FF in 1.4 times its area, but it is slow at SS (108 ps on a response
input).

The router's hold repair by default also pads ends that already meet the margin, to
keep slack in hand for later wires. On the routed top of release 1.0 it added 1,934
buffers where two ends missed, and left paths up to 38 ps past the margin, so that
release held 13,177 hold cells. Every hold repair of the flow now pads only the ends
that miss its margin. The tree and route stages repair to 2 ps on estimated wires,
where the route stage puts no hold cell that leaves less than 15 ps of setup. The ECO
then works on the extracted wires in this order:

#. On the router's extraction of the routed top, it removes every hold cell whose delay
   can go while the hold slack through it stays at 8 ps or more, largest first, and
   steps each remaining HB cell down to the smallest size that keeps 8 ps
   (``flow/sju_top/hold_recovery.tcl``). Both corners are loaded, so the slack is the
   worse of SS and FF, and the cell's delay is taken at FF. A removed cell's merged net
   reads no wire until it is extracted again, which makes its paths read faster, so the
   count errs toward keeping cells. Hold is timed with ``scan_en`` and ``test_mode``
   switching, so that the min checks of the functional paths of both modes are judged
   at once: the modes share every input and output delay of those checks. Only the
   paths from the ``scan_en`` and ``test_mode`` ports themselves are timed in ``shift``
   alone, and no hold cell lies on them.
#. It routes the changed nets, extracts them with the router's extraction, and repairs
   setup to 10 ps and hold to 8 ps in up to three rounds of the router's repair, each
   of which routes what it changed, extracts again, and is kept only where it closes
   or gains.
#. Its gate times the result on the open extractor's wires, in each mode on its own.

The margins are set against the open extractor's wires, on which sign-off times the
layout. The router's own extraction counts the placed cells under a wire as metal to
ground and reads about 11% more capacitance, so its hold reads about 1.5 ps better
and its setup about 4 ps worse than sign-off's (runs/sju_top_hold_recovery.rst). The
hold margin of 8 ps is the 5 ps that sign-off must keep at FF, the 1.5 ps of that
difference, and 1.5 ps for the extraction after the last repair. The setup margin of
10 ps is the 10 ps that sign-off must keep at SS, since the router's wires read setup
worse than sign-off's. The cell check holds the final top to at most 6,500 hold cells. In
the flow run of commit 3a0c0a7 the ECO removed 277 hold cells and downsized 2,458, its
repair added 1,020, and the final top holds 6,307 hold cells, against 13,177 in
release 1.0.

Power
-----

Both levels have one supply pair, VDD and VSS. The tile keeps its supplies on M5 and
below, and the top adds M6 to M9.

.. list-table:: Power grid (``flow/sju_tile/pdn.tcl``, ``flow/sju_top/pdn.tcl`` and the settings of each level), pitch of each VDD and VSS pair
   :header-rows: 1
   :widths: 12 16 14 58

   * - Layer
     - Width
     - Pitch
     - Place
   * - M1, M2
     - 0.018 um
     - every row
     - rails along the rows, in the tile and in the strip
   * - M5
     - 0.12 um
     - 4.32 um
     - vertical straps over the tile's whole height, which are its supply pins
   * - M5
     - 0.312 um
     - 4.32 um
     - vertical straps in the strip and channels
   * - M6
     - 0.544 um
     - 13.05 um
     - horizontal straps over every tile, six to a tile, the first over the column stop
       band
   * - M7
     - 0.544 um
     - 10.8 um
     - vertical straps over every tile
   * - M8
     - 2.0 um
     - 10.8 um
     - horizontal mesh over the whole block, keep-out included
   * - M9
     - 2.0 um
     - 10.8 um
     - vertical mesh over the whole block, keep-out included, the block's supply pins

The tile's rails are tied to its M5 straps, and the straps of the tiles in a column join
by abutment. The strip and the channels have the same rails and straps at the same
pitch, kept 0.4 um off every tile, so that no strap or stack of the strip lands on a
tile's edge. Their M5 straps are 0.312 um wide to lower the strip's drop (see below),
and the vias from the M2 rails up to them keep one column of cuts. Via stacks join M5 to
M8 and M8 to M9, and those from M5 to M8 keep at most 8 rows of cuts, so that their
landings on M6 are at most 0.64 um tall (M6.W.2) and take few M6 and M7 tracks in the
crowded strip. Such stacks do not fit the tiles' 0.12 um straps, so the power grid
generator places none on the tiles. The M6 and M7 straps over every tile therefore take
the supply from the mesh down to the tile's M5 straps, at the same places in every tile,
with the first M6 strap over the column stop band, which draws most of a tile's current.
Each tile is then fed the same way wherever it stands.

The static IR drop limit is 3% a rail (18.9 mV at 0.63 V). It is split as 1% (6.3 mV) in
the tile, from its M5 pins to its cells, and 2% (12.6 mV) at the top, from the bumps to
the tile pins and the strip's cells, because the two drops add. The top's share is
larger because it carries the current of every tile through the mesh. Both are analysed
at the sign-off power of the sustained workload (the activity of ``test=sustained``). In
the whole sign-off run of the first routed top the block drew 0.27 W (2.35 W/mm2 over
the die), about 19 mW of it in each tile.

The feed points are written by ``scripts/power_sources.py`` from the routed layouts into
``flow/sju_top_power.toml`` and ``flow/sju_tile_power.toml``.

* The top is fed at microbumps. Each rail's bumps lie on a 43.2 um square grid, and the
  VSS grid is offset from the VDD grid by half a pitch in both directions, so the nearest
  VDD and VSS bumps are 30.5 um apart. Each bump is a 16 um pad and feeds the M9 strap of
  its net nearest its grid point, at three points 6 um apart under the pad. The feed
  points hold 70 VDD and 54 VSS bumps.
* The tile is fed where the top's M6 straps of each net cross its M5 straps, six rows
  13.05 um apart.

The first routed top, with 1.6 um M8 and M9 straps at 21.6 um and without the straps
over the tiles, dropped 2.11% on VDD and 2.74% on VSS in a whole sign-off run
(runs/sju_top_route.rst). The mesh straps were then widened to the kit's widest 2 um, M9
got twice the straps, and the M6 and M7 straps over the tiles were added. On that grid,
with 0.12 um M5 straps in the strip, the whole sign-off run of the top built by the flow
of commit c063c9c dropped 1.80% on VDD and 2.03% on VSS. The VSS drop peaked in the
strip halfway between two M8 straps, half of it along the M5 straps, so the strip's
straps were widened to 0.312 um, and a trial run with them dropped 1.31% and 1.60%
(runs/signoff_excerpts.rst). A trial sign-off run of the tile on the feed points of
commit fb7e455 gave 0.77% on each rail.

The stacks from the mesh were then held to 8 rows of cuts for M6.W.2, which left the
tiles without stacks, and the whole run of commit 37315f5 dropped 3.04% and 3.17% at the
tiles. With M8 at 10.8 um the whole run of commit d1a80f4 dropped 2.28% and 2.47%, the
worst node halfway along a tile pin between two M6 rows 26.1 um apart. The rows then went
to 13.05 um (runs/sju_top_closure.rst). The drops of both levels on the present grid come
from their whole sign-off runs, and runs/signoff_excerpts.rst gives the final figures.

Budgets
-------

The port budgets are counted from the clock at the port registers. Once a level's tree
is built, that clock is the arrival at the register nearest the mean arrival of the
level's own registers (at the top, the tiles' registers are not among them). The
allowance inside the block is the period less the budget and the setup uncertainty.

The SDC derates every cell and net delay by 5%, early and late, on clock and data paths
alike. On a port path the timer takes the reference register's late arrival against the
port register's early one for setup, and the reverse for hold, and credits no common
path between them. Of the allowance in the table this takes about 40 ps at SS (5% of
about 400 ps, twice), and at FF it opens about 24 ps that hold padding must cover. The
response inputs keep +15.4 ps of setup at sign-off on the layout of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 32 22 46

   * - Budget
     - Value
     - Inside the block
   * - ``rsp_*`` input
     - 340 ps
     - 320 ps to the port register
   * - ``job_*`` input and output
     - 300 ps
     - 360 ps, ``job_ready`` from a flop
   * - ``fetch_*`` output
     - 300 ps
     - 360 ps from the port register
   * - ``fetch_ready`` input
     - 300 ps
     - 360 ps, of which about 210 ps for the gate and its fanout (estimate)
   * - ``out_*`` output
     - 270 ps
     - 390 ps from the port register
   * - ``out_ready`` input
     - 270 ps
     - 390 ps, of which about 240 ps for the gate and its fanout (estimate)
   * - Ring ports
     - 2.25 ns each way
     - 2.73 ns
   * - Scan ports in ``shift``
     - 40% of 10 ns
     - 5.98 ns
   * - Merge node recurrence
     - 2 cycles
     - at most two compare-exchange levels a cycle, 660 ps each
   * - Fetch round trip
     - ``k + 5 + L`` cycles at the ports
     - at most 16 for the full rate, design point ``L`` = 4
   * - SLVT cells
     - at most 32%
     -

Every data port is registered at the port, in the tile and in the top. The fetch and
output lanes must move a word every cycle, because two tiles share lane ``2c`` at one
word every two cycles each. ``fetch_ready`` and ``out_ready`` therefore reach the enable
of the output register through one gate, so the lane holds or advances on the same edge.
A registered ready would drop valid every other cycle and halve the lane. The 150 ps
left after the gate and its fanout covers the enable multiplexer, the setup of the
output register and OCV on a register of about 200 bits.

.. list-table:: Placed worst slack at 680 ps, SS, ideal clocks (runs/placement.rst)
   :header-rows: 1
   :widths: 44 28 28

   * - Path
     - ``sju_tile``
     - ``sju_top``
   * - Whole level
     - +28.5 ps
     - +43.4 ps
   * - Ports
     - +28.5 ps
     - +87.4 ps
   * - Merge recurrence, first cycle
     - +52.7 ps (leaves), +55.8 ps (root)
     -
   * - Merge recurrence, second cycle
     - +98.2 ps (leaves), +109.9 ps (root)
     -
   * - ``out_ready`` to its lane
     -
     - +64.4 ps
   * - ``fetch_ready`` to its lane
     -
     - +113.4 ps
   * - ``job_ready`` to its port
     -
     - +180.1 ps
   * - SLVT share of cells
     - 14.4%
     - 7.6%

The merge node's first cycle is the tighter of its two, at about 607 ps of the 660 ps
left after uncertainty. Nothing may be placed ahead of the first compare-exchange level,
because the loop has no more margin than that. These slacks rest on ideal clocks and on
placement estimates of the wires (runs/placement.rst).

The routed levels are timed on their extracted wires with the trees built, setup at SS
and hold at FF, and the top reads the tile through its views.

.. list-table:: Routed worst slack at 680 ps (layouts of release 1.0, flow of commit 05625e8)
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - ``sju_tile``, routed
     - ``sju_top``, after the ECO
   * - Setup at SS
     - +8.9 ps
     - +0.1 ps
   * - Hold at FF
     - +9.1 ps
     - +5.3 ps
   * - Router DRC violations
     - 0
     - 0
   * - SLVT share of cells
     - 12.9%
     - 10.1%

The slacks are from the route stage's summary of the tile and the ECO stage's of the top,
both of which read the final wires ahead of the SDC and take every path group, and the
SLVT shares from the cell checks. Sign-off reads +25.3 ps of setup and +8.6 ps of hold
on the tile and +2.3 ps and +5.2 ps on the top (runs/release_1.0.rst), where the top's
worst paths are the response inputs (runs/sju_top_closure.rst, section "What limits the
margins").

Sizing
------

``TILES_PER_COLUMN`` is 3. It was chosen after the first synthesis, within 2 to 4,
because the placed block then comes nearest to 330,000 cells.

.. list-table:: Placed block by ``TILES_PER_COLUMN``, estimated from the first synthesis (runs/first_synthesis.rst)
   :header-rows: 1
   :widths: 16 14 40 30

   * - ``T``
     - Tiles
     - Block cells placed
     - Against 330,000
   * - 2
     - 8
     - about 218,500
     - -34%
   * - 3
     - 12
     - about 323,500
     - -2%
   * - 4
     - 16
     - about 428,200
     - +30%

The estimate takes 22,255 placed cells a tile and the top at 1.38 times its synthesized
count at each ``T``. The placement of runs/placement.rst, made at the earlier outline of
416.88 x 277.56 um, came to 12 x 22,788 + 56,169 = 329,625 cells.

The table below gives the cells on the present floorplan, the tile's from the flow run of
commit c063c9c and the top's from that of commit 281e543. The top synthesizes to 40,739
cells, the 12 tile instances among them, with 16,911 registers and 7,123.8 um2 of cells.
That is about 1.36 times the 30,000 cells estimated before the design, mostly in the
column bases' fetch state and output storage. The placed counts include tap cells and,
in the tile, the buffers at its 835 ports. The routed counts leave out fill, decap and
tap cells and add the clock trees and the repairs. At the top, hold repair after the tree
was the largest part of the increase in the flow run of commit 281e543 (7,358 hold cells
in the netlist after the tree), and hold repair on the global routes added 5,638 more.
That top had 54,332 cells after its tree and 64,780 once routed, with the tiles counted as
12 instances, and its cells covered 9,152.9 um2 when placed and 10,490.4 um2 after the
ECO (cell check). With hold padded only where it misses, the final top of the flow run of
commit 3a0c0a7 has 58,285 cells in 10,009.3 um2, 6,307 of them hold cells.

.. list-table:: Cells by stage (the tile of the flow run of commit c063c9c, the top of that of commit 281e543)
   :header-rows: 1
   :widths: 22 18 18 42

   * - Stage
     - ``sju_tile``
     - ``sju_top``
     - Block
   * - Synthesis
     - 20,561
     - 40,739
     -
   * - Placement
     - 23,670
     - 56,727
     - 12 x 23,670 + 56,727 = 340,767, 3% over 330,000
   * - Routed, the top after its ECO
     - 27,092
     - 65,727
     - 12 x 27,092 + 65,727 = 390,831

A value of 5 is not used. With tiles below about 16,700 cells it would come nearer to
330,000, but it misses the throughput target. Lane ``2c`` would serve tiles 0, 2 and 4
at one chunk every three cycles each, and the column bus would have to carry 2.5 chunks
a cycle against its two slots. Each level alone (20,561 synthesized cells for the tile,
40,739 with the tile macros for the top) is well within what the sign-off command handles
in one level.

Throughput
----------

Each tile takes one chunk every two cycles, two elements per tile and cycle, which is
24 elements a cycle for 12 tiles. The rate is measured as elements taken from the
response lanes per tile and cycle, four for every chunk, over the steady part of
``test=sustained``: long rows on four streams with random interleaved coordinates, and a
response ``L`` = 4 cycles after each request leaves the block. The goal is 1.9.

The fetch round trip ``R`` for the tile at position ``k`` is ``k + 5 + L`` cycles,
counted at the ports from a request's handshake to the handshake of its stream's next
request, with ``fetch_ready`` high.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Cycles
   * - A request taken at edge ``m`` is answered at edge ``m + L`` (the crossbar)
     - ``L``
   * - A response at edge ``n`` brings the stream's next request at edge ``n + k + 5``
       (the block)
     - ``k + 5``

Each stream has two chunks in flight behind its head, so it can deliver two chunks per
round trip ``R``. Four evenly used streams must each deliver one chunk every eight
cycles to keep the tile at one chunk every two cycles, so the full rate holds while
``R`` is at most 16. At ``L`` = 4 the round trip is 9 to 11 cycles (11 at position 2),
and the margin of 5 cycles covers uneven use of the streams. For ``n`` streams used
evenly the rate is at most about ``min(2, 8n / R)`` elements per tile and cycle.

.. list-table:: Four long streams, elements per tile and cycle (scratch simulation of commit 9d71b7a)
   :header-rows: 1

   * - ``L``
     - ``R``
     - Estimate
     - Block
     - Position 0
     - Position 1
     - Position 2
   * - 4
     - 9 to 11
     - 2.0
     - 1.995
     - 1.996
     - 1.999
     - 1.990
   * - 8
     - 13 to 15
     - 2.0
     - 1.915
     - 1.958
     - 1.974
     - 1.813
   * - 12
     - 17 to 19
     - 1.9 to 1.7
     - 1.575
     - 1.643
     - 1.606
     - 1.475

The measured figures come from the simulator on the RTL of commit 9d71b7a, with
``test=sustained`` at ``L`` = 4 and ``test=latency`` (the same workload) at 8 and 12. They
are scratch runs, not sign-off results. At ``L`` = 4 every position meets the goal. At
``L`` = 8 position 2 has a round trip of 15 cycles and one cycle of margin for uneven
use of the streams, and the random workload's uneven use takes it to 1.813.

.. list-table:: Fewer streams at ``L`` = 4, estimated from the round trip (elements per tile and cycle)
   :header-rows: 1

   * - Case
     - Position 0
     - Position 2
   * - Two streams
     - 1.8
     - 1.5
   * - One stream
     - 0.9
     - 0.7

These figures rest on the round trip alone and are estimates. ``test=single_stream``
measures the one-stream case.

The job port takes one descriptor a cycle, and a job of four streams takes four of them.
A job whose streams average ``n`` chunks keeps its tile busy for ``8n`` cycles at full
rate, so 12 tiles need 12 x 4 / 8n = 6 / n descriptors a cycle. They run at full rate
only while streams average at least 6 chunks (24 elements). Shorter rows are limited by
the job port, not by the tiles.

Derivative sju16
----------------

The derivative ``sju16`` builds the same RTL at four tiles a column, 16 tiles and 32
elements per cycle in. Its levels are ``sju16_tile``, the ``sju_tile`` RTL on an outline
of its own, and ``sju16_top``, the ``sju_top`` RTL at ``T`` = 4 with ``sju16_tile``'s
views. Clocks, modes, ports, constraints and budgets are those of the released block,
and the released configuration keeps ``T`` = 3 and builds as released.

The tile count comes from the configuration's design file. ``designs/sju16_top.json``
and ``designs/sju16_tile.json`` define ``SJU_TILES_PER_COLUMN`` as 4, and the default
of ``sju_top``'s parameter reads it, 3 where it is not defined. The testbench
instantiates ``sju_top`` without an override and finds the tiles that the block builds.
Each configuration builds in a folder of its own (``make CONFIG=sju16`` builds under
``build/sju16``), and every flow script reads the released settings and then the
derivative's (``flow/sju16_tile`` and ``flow/sju16_top``). A setting that the derivative
does not give keeps its released value, so a change made for four tiles is built only
at four tiles.

Throughput at four tiles
~~~~~~~~~~~~~~~~~~~~~~~~

At four tiles each response and fetch lane serves two tiles at one chunk every two
cycles each, and each column's two chunk slots carry two chunks a cycle, so every
shared path of a column runs at its full rate. The fetch round trip is ``k + 5 + L``
at the ports, as before, 12 cycles at position 3 for ``L`` = 4, within the 16 that two
chunks in flight cover. The bench runs at four tiles give 1.980 elements per tile and cycle at ``L`` = 4
(1.991, 1.988, 1.976 and 1.964 by position, 1.953 for the slowest tile), 31.7 for the
block against the goal of 30.4, and every run passes (runs/sju16_throughput.rst). No
RTL change was needed. At ``L`` = 8 position 3 has a round trip of 16 cycles, which two
chunks in flight still cover, so evenly used streams keep 2.0 elements a cycle there. Its
1.738 in the random workload is that workload's fall from uneven use of the streams,
not a loop longer than two chunks in flight cover.

The job port takes one descriptor a cycle, so 16 tiles need 16 x 4 / 8n = 8 / n
descriptors a cycle for streams of ``n`` chunks. The block takes 32 elements a cycle
only while streams average at least 8 chunks (32 elements), and with 6-chunk streams it
takes 24 a cycle, as the released block does.

Each column's reset chain gains a stage. The core reset must cover the synchronizer
(3 cycles), the longest response time (64) and the chain (``T`` + 1 = 5), 72 cycles in
all, and the bench's shortest core reset is 96 cycles.

Tile outline
~~~~~~~~~~~~

.. list-table:: Tile of the derivative (floorplan log of the derivative's first flow run)
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Cell area with scan flops in place
     - 4,323.0 um2, as the released tile
   * - Outline
     - 105.408 x 67.500 um (244 steps of 0.432 um), 61.5% of the core before placement
   * - Die area
     - 7,115.0 um2
   * - Column stop band
     - 5.13 um high, 861 cells at 60% density
   * - Clock pin
     - M5 at (52.428, 33.744) um

The tile keeps its cells, so its core at 62% utilization stays about 6,972.6 um2. It is
made wider and shorter so that the block stays near 1.4:1. For tiles of width ``w`` and
height ``h`` on a strip of height ``s`` the block is 4w + 3 x 10 + 2 x 5 um wide and
s + 4h + 13 um tall. Widths from 236 to 250 steps of 0.432 um give the ratios below,
with the height rounded up to whole pairs of rows and the strip sized as in "Block" at
the top's cell area of the four-tile synthesis.

.. list-table:: Outline by tile width (strip from 11,306 um2 of top cells with scan flops in place)
   :header-rows: 1

   * - Steps
     - Tile
     - Core filled
     - Block
     - Ratio
   * - 240
     - 103.680 x 68.58 um
     - 61.5%
     - 454.896 x 334.260 um
     - 1.361
   * - 242
     - 104.544 x 68.04 um
     - 61.5%
     - 458.352 x 332.100 um
     - 1.380
   * - 244
     - 105.408 x 67.50 um
     - 61.5%
     - 461.808 x 329.400 um
     - 1.402
   * - 246
     - 106.272 x 66.42 um
     - 62.0%
     - 465.264 x 325.080 um
     - 1.431
   * - 248
     - 107.136 x 66.42 um
     - 61.5%
     - 468.720 x 324.540 um
     - 1.444

244 steps come nearest 1.4:1 and are taken. The rounding of the height to whole pairs
of rows puts the die at 7,115.0 um2, 45.4 um2 above the released tile's, and the core
61.5% full. ``flow/sju16_tile/settings.tcl`` fixes the width and the height.

Tile edge
~~~~~~~~~

The 876 pins of each edge keep their groups, layers and order. Across 105.408 um, M3
gives 2,928 vertical tracks and M5 2,196, so the pins take about 17% of the 5,124
tracks of the two layers, where they took 20% in the released tile. The floorplan
places one pin in 5.7 free tracks on M3 and one in 4.3 on M5 (4.9 and 3.7 in the
released tile). Every north pin keeps its south partner at the same x and layer, which
the floorplan check confirms. The column stop band is 5.13 um high on the wider tile.

Block outline
~~~~~~~~~~~~~

.. list-table:: Block of the derivative (floorplan log of the derivative's flow)
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Outline
     - 461.808 x 329.400 um (1.40:1)
   * - Die area
     - 152,119.6 um2
   * - Columns
     - left edges at x = 5.184, 120.528, 235.872 and 351.216 um, 105.408 um wide, 9.936 um
       channels
   * - Columns 0 to 2
     - tiles from y = 45.90 to 315.90 um
   * - Column 3
     - tiles from y = 20.90 to 290.90 um, 5 um margin above, under the keep-out
   * - South strip
     - 45.90 um under columns 0 to 2, 20.90 um under column 3
   * - Keep-out
     - 40 x 30 um at the northeast corner (x = 421.808 to 461.808, y = 299.40 to 329.40)

The four-tile synthesis gives 52,394 cells, the 16 tile instances among them, with
22,991 registers and 9,631.6 um2 of cells, 1.35 times the released top's. With scan
flops in place the floorplan counts 11,306.2 um2. The strip therefore needs
(11,306.2 / 0.62 + 25 x (105.408 + 10)) / 461.808 = 45.74 um, and the east half sized on
its own (4,125.8 um2) 41.31 um. The higher figure rounded up to whole pairs of rows gives
45.90 um. The width is 4 x 105.408 + 3 x 10 + 2 x 5 = 461.632 um rounded up to whole
steps (461.808 um), and the height 45.90 + 4 x 67.50 + 10 + 3 = 328.90 um rounded up to
whole pairs of rows (329.40 um). Column 3 stands 25 um lower on a 20.90 um strip, and
its 5 um margin ends 3.5 um below the keep-out. Column 3's fetch state (1,846 cells,
667.8 um2) takes a region 9.18 um high in the strip under column 2.

Both outlines are fixed for the derivative. ``flow/sju16_tile/settings.tcl`` gives the
tile's width and height, and ``flow/sju16_top/settings.tcl`` fixes the strip at 45.90 um,
so that the outline, the mesh against the column edges and the feed points stay put as
the top's cells change, and the floorplan check's strip utilization takes up any
growth. The strip holds until the top's cells with scan flops in place reach
11,353 um2, 47 um2 above the four-tile synthesis.

Each column has 936 pins in about 115 um of the south edge, about a fifth of the
vertical M5 and M7 tracks there.

Clock tree at four tiles
~~~~~~~~~~~~~~~~~~~~~~~~

The targets are those of the released block: each tile's insertion from its pin 150 to
190 ps at SS on every instance, skew within a tile at most 60 ps, block skew at most
120 ps, block insertion at most 650 ps, and abutted tile pins within 20 ps. The farthest
tile pin, that of tile (0, 3), lies 456 um from the ``clk`` pin (Manhattan), where the
released block's farthest lay 386 um away.

In one tree with the registers, as in the released block, the tree builder reached the
tiles' pins through the top levels of the tree, which span the die, and then delayed
every register of the top by the tile's insertion delay past the latest pin. In the
derivative's first flow run the top's registers lay 484 to 681 ps from the clock pin,
and the tree was 22 levels deep against 13 in the released block. With 5% derates on
both sides of a port path, that latency alone took about 65 ps of the response inputs'
setup, and the hold cells that the ports then needed at FF took more (the first route
missed setup by 70.7 ps on the router's wires).

The derivative therefore gives the tile pins a tree of their own
(``build_separate_tile_clock_trees`` in ``flow/sju_top/tile_pins.tcl``, switched on by
``tile_clock_trees`` in ``flow/sju16_top/settings_cts.tcl``). The tile pins are taken
off the clock net, and the registers get their tree alone. A buffer beside the clock
port then drives the 16 tile pins, and the tree builder builds their tree with buffers
at most 60 um apart, four pins a cluster and no insertion delay, so that it balances the
pins themselves. Last, buffers go ahead of the register tree's root until the registers'
mean arrival lies a set lead behind the latest tile pin. The tile pins are then evened
out and lagged by two buffers as in the released block.

The lead is set so that the tiles' registers are clocked about 40 ps after the top's at
SS, as in the released block. The result buses from the tiles into the output lanes
keep over 200 ps of setup at SS, so the lag costs them nothing, and without it their
hold at FF needs a hold cell on most bits (5,736 ahead of the output lanes in the first
flow run, where the tiles came 16 ps early). The paths from the bases into the tiles pay
for the lag in hold at FF, and the released block kept 28 ps of hold on them at 40 ps.
The block skew grows by the lag, and stays within its 120 ps. With the tile's insertion
of 177 ps on average from its pin, the two lag buffers of about 23.5 ps each after the
root is judged, and the mean tile pin about 7 ps before the latest once evened out, the
lag is about 217 ps less the lead, on the trees of the derivative's first flow run. A
lead of 170 ps therefore aims at 47 ps.

The lead holds only where the estimates price the trees as extraction will. The tile
pins' tree runs on M6 and M7 under the tree builder's double-spacing rule, which the
stock estimates do not model: on one routed database they read the tile pins 85 ps later
than extraction and the registers 20 ps later, and the first flow run judged its root
about 60 ps long (runs/sju16_clock_relationship.rst). The derivative's top therefore
estimates its wires from the kit's extraction rules at the clock tree and route stages
(``clock_estimate_from_rules``), which reads the same database within 11 ps of
extraction.

On the final layout of commit f8d4544 (runs/sju16_clock_relationship.rst), which the
release 1.2 run rebuilt with the same figures (runs/release_1.2.rst), the register tree
has seven buffers at its root. ``check-clocks-top`` reads the 16 tile pins at 300.6
to 311.1 ps at SS and the top's registers at 425.7 to 453.1 ps, and the tiles' registers
about 46 ps after the top's on average. Block insertion is 494.3 ps and block skew
68.6 ps, with abutted tile pins within 10.5 ps (7.7 ps at FF). The top holds 6,221 hold
cells, against 12,150 in the first flow run and at most 8,500 allowed (the released
block's 6,307 scaled to 16 tiles is about 8,400).

Power at four tiles
~~~~~~~~~~~~~~~~~~~

The grid is the released one on the larger die, with two changes. The M8 and M9 mesh
moves 1.48 um down (``mesh_offset`` 3.52 um), because at the released offset the edges
of column 3's tiles fell on M8 VDD straps. Where a strap crosses such an edge, the
strip's stacks and the tiles' feed vias meet on it, and the first route left 80 cut
spacing faults on V7 there. The M6 feed rows over the tiles stand 11.25 um apart, six
to a tile as in the released block. At the released 13.05 um only five VSS rows fit on
the 67.5 um tile, and the tile's first sign-off run read 1.0013% of drop on VSS at its
column stop band against the limit of 1%.

The block draws about 16 x 19.4 + 50 = 360 mW on the sustained run at TT, against
270.5 mW for the released block. The microbumps keep their 43.2 um grid, and the feed
point script places 88 VDD and 77 VSS bumps on the larger die, against 70 and 54. The
current a VDD bump carries therefore grows by about 6%, and that of a VSS bump falls by
about 7%. The split of the drop stays 1% in the tile and 2% at the top. The whole
sign-off runs of the first pass read 393.7 mW for the block (21.5 mW a tile), a drop of
1.48% on VDD and 1.45% on VSS at the top, and 0.94% and 0.97% in the tile. Those of
release 1.2, with 5,929 fewer hold cells at the top, read 390.8 mW and 1.57% and 1.66%
at the top (both worst at a clock buffer of the strip under column 2, at (285.9, 10.5)
um), and the same in the tile.

The tile reads 21.5 mW where release 1.1's reads 19.39 mW, on the same netlist and the
same sustained run. Both sign-off runs take the activity of tile (0, 0) in a simulation
of the whole block, and that tile stands at the base of its column, where every chunk
and result of the tiles above passes through its column stop. The chunk and result
buses have two slots, and slot j serves the tiles with k mod 2 = j. In a column of three
slot 1 serves one tile, and in a column of four it serves two, so at the base tile slot
1 carries a word in 86% of the cycles instead of 44%, and its clock gates switch 1.95
times as often. The tile's own merge rate does not change (1.980 against 1.985 elements
a cycle).

To split activity from layout, each routed tile's power was computed in OpenSTA from its
sign-off run's layout and TT parasitics, once with its own activity and once with the
other tile's (97% of the pins match by name, and the rest are propagated). Each own run
gives the sign-off figure.

.. list-table:: Tile power at TT in mW, by layout and activity
   :header-rows: 1

   * - Group
     - Release layout and activity
     - Release layout, derivative activity
     - Derivative layout, release activity
     - Derivative layout and activity
   * - Sequential
     - 9.029
     - 9.986
     - 9.064
     - 10.021
   * - Combinational
     - 7.294
     - 8.452
     - 7.114
     - 8.063
   * - Clock
     - 3.063
     - 3.270
     - 3.188
     - 3.419
   * - Total
     - 19.386
     - 21.708
     - 19.366
     - 21.503

The activity accounts for 2.23 mW of the rise, and at equal activity the derivative's
layout draws 0.11 mW less. Most of the rise lies in the column stop and the logic that
feeds it (1.36 mW, of which 0.87 mW in its slot 1 registers), the drivers of the relayed
outputs (0.36 mW) and the clock buffers (0.20 mW). The layout's own share is small and
of both signs: the shorter wires (181.4 against 189.6 mm, 28.15 against 29.76 pF) save
0.28 mW, and the clock tree (469 buffers against 441, 2.30 against 2.15 pF of clock
wire) costs 0.14 mW. The hold cells draw the same at equal activity, and leakage falls
from 72.3 to 70.3 uW with fewer SLVT cells. The cause is therefore not in the layout,
and the layout was not changed for it. A tree with fewer BUFx12f buffers could save at
most 0.14 mW, and was not tried. With 21.5 mW a tile the block's estimate above becomes
16 x 21.5 + 50 = 394 mW, which the block's sign-off confirms. These figures come from the
whole sign-off runs of the first pass and release 1.1 (runs/signoff.csv); the split
scripts are not kept in the repository.

Size at four tiles
~~~~~~~~~~~~~~~~~~

The top synthesizes to 52,394 cells with its 16 tile instances, under the ceiling of
60,000, and the derivative's placement holds 71,333 cells at the top. The block places at
about 16 x 23,700 + 71,300, some 450,000 cells, above the estimate of 330,000, which
the released configuration answers. Each level stays within what the sign-off command
handles in one level.

Build and CI
~~~~~~~~~~~~

``make signoff`` builds and signs off both configurations, the released one first, and
``make signoff-sju`` and ``make signoff-sju16`` run each alone. ``make ci`` runs both
configurations side by side, each through detailed routing at both levels with its stage
gates, its floorplan check, the equivalence of its routed netlists and the early sign-off
of its placed levels, with the threads of each run pinned as in the released flow.

Hand-off names
~~~~~~~~~~~~~~

The derivative's layouts keep the RTL's module names inside the build. Each level's
netlist is one flat module, the top's instantiating the tile. Its hand-off set
renames them as it is written: the GDS structures, the LEF macro, the Liberty cells and
libraries and the netlist modules of the tile and the top become ``sju16_tile`` and
``sju16_top``, and the top's netlist instantiates ``sju16_tile``. Both sets can then
stand in one library beside release 1.1's ``sju_tile`` and ``sju_top``, and a read-back
of the derivative's set must find no ``sju_tile`` or ``sju_top`` in any of its files.
