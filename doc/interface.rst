Giresun-SJU interface
=====================

The join unit takes row jobs as stream descriptors, fetches the streams chunk by chunk
through eight request lanes, merges and folds each row in one of its tiles, and returns
the folded row on eight output lanes. Every port except the register ring runs on
``clk``. The block parameter ``TILES_PER_COLUMN`` (2 to 4, built as 3 in ``sju`` and 4 in
``sju16``) sets the number of tiles in each of the four columns. Tile ``k`` of column
``c`` is tile ``(c, k)``; ``k`` is its position counted from the south edge.

Elements and chunks
-------------------

An element is a 16-bit unsigned coordinate and a 32-bit two's-complement value. It is
packed in 48 bits with the coordinate in bits 15:0 and the value in bits 47:16. A chunk
is four elements, element ``i`` in bits ``48*i+47 : 48*i``, in strictly ascending
coordinate order. A stream is a sequence of chunks at consecutive chunk addresses whose
elements, taken in order, are strictly ascending. The last chunk of a stream holds
``1 + (count - 1) mod 4`` real elements. The slots after them are padding, and their
contents are ignored whatever they hold.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 12 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 680 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - Register ring clock, 5 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - ``job_valid``, ``job_ready``
     - in, out
     - 1, 1
     - clk
     - Descriptor handshake
   * - ``job_data``
     - in
     - 64
     - clk
     - One stream descriptor
   * - ``fetch_valid``, ``fetch_ready``
     - out, in
     - 8, 8
     - clk
     - Request handshake, one pair a lane
   * - ``fetch_data``
     - out
     - 8 x 48
     - clk
     - Lane ``i`` in bits ``48*i+47 : 48*i``
   * - ``rsp_valid``
     - in
     - 8
     - clk
     - One response a lane and cycle, no ready
   * - ``rsp_data``
     - in
     - 8 x 202
     - clk
     - Lane ``i`` in bits ``202*i+201 : 202*i``
   * - ``out_valid``, ``out_ready``
     - out, in
     - 8, 8
     - clk
     - Output handshake, one pair a lane
   * - ``out_data``
     - out
     - 8 x 209
     - clk
     - Lane ``i`` in bits ``209*i+208 : 209*i``
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ring_clk
     - Ring input from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ring_clk
     - Ring output to the next node
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - Held at 0 in functional operation, both 1 in shift. ``test_mode`` bypasses the
       reset synchronizers, which lie on no chain.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17, 17
     - clk, ring_clk
     - Chains 0 to 15 on ``clk`` (four through each column), chain 16 on ``ring_clk``

Every handshake transfers a word on a rising ``clk`` edge at which both valid and ready
are high. A valid word is held unchanged until it is taken, unless a core reset
withdraws it.

Job descriptor
--------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 37:0
     - ``address``
     - Chunk address of the stream's first chunk
   * - 50:38
     - ``count``
     - Elements in the stream, 0 to 8191
   * - 62:51
     - ``row``
     - Output row, returned with the row's output words
   * - 63
     - ``last``
     - Last descriptor of the job

A job is one output row from one to four streams. It ends at a descriptor with ``last``
set or at its fourth descriptor, whichever comes first, and its descriptors are streams
0, 1, 2 and 3 in the order received. The job's row is the ``row`` of its first
descriptor; the others' ``row`` fields are ignored. A stream of more than 8,191 elements is given as two
streams of the same job. A stream with a count of zero takes part in no fetch and adds
nothing to the row. A job whose streams all have a count of zero gives an empty row.

The block gives each job to a tile with a free job slot. Which tile takes a job is not
specified, and jobs on different tiles finish in any order. A tile finishes its jobs in
the order it received them.

Fetch request
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 37:0
     - ``address``
     - Chunk address
   * - 47:38
     - ``tag``
     - Returned unchanged with the response

.. list-table:: Tag
   :header-rows: 1

   * - Tag bits
     - Field
     - Meaning
   * - 1:0
     - ``fill``
     - Real elements in the chunk minus one (3 for a full chunk)
   * - 2
     - ``end``
     - Last chunk of the stream
   * - 3
     - ``slot``
     - Buffer slot of the stream that the chunk is written to
   * - 5:4
     - ``stream``
     - Stream within the job
   * - 7:6
     - ``tile``
     - Tile position ``k`` in the column
   * - 9:8
     - ``column``
     - Column ``c``

Tile ``(c, k)`` fetches only on lane ``2*c + (k mod 2)``. Requests of one stream leave in
stream order. Across the streams of a tile, the requests leave in the order of the refill
rule whenever several buffer slots are free at once, as at a row's start and after
``fetch_ready`` was low: a stream with no head chunk first, then the stream whose head
chunk has the smallest last coordinate, because it runs dry first. Which chunks the
merge tree has taken when the tile chooses is not visible at the ports, so there the
order across streams is free. While ``fetch_ready`` is low the tiles keep their refill
choices back, so ``fetch_ready`` must not wait for
``fetch_valid``. Tile ``(c, k)`` sees a low ``fetch_ready`` ``k + 2`` cycles after it
falls. The choices it sent before then wait at the base and leave first, in the order
they were sent; the rule orders only the choices the tile kept. The chunks of a row's stream are requested in address order, starting at
the descriptor's address, and each chunk once.

Response
--------

``rsp_data`` holds the chunk in bits 191:0 and the tag of its request in bits 201:192.

The crossbar must return exactly one response for every request, on the lane of the
request. Responses may return in any order, and on one lane at most one a cycle. The
time from a request's handshake to its response is 1 to 64 ``clk`` cycles; this is an
integration limit, and the core reset's minimum length rests on it. A request is
outstanding from its handshake until its response arrives. The sustained rate is
stated for a response ``L = 4`` cycles after its request: a request taken at edge ``n``
is answered with ``rsp_valid`` high at edge ``n + 4``.

A response is dropped, and changes nothing but a counter, in these cases:

.. list-table::
   :header-rows: 1

   * - Case
     - Counter
   * - The tag names another column, a tile position not built, or a tile that fetches on the other lane of the column
     - ``DROP_LANE``
   * - The tag names a buffer slot with no request outstanding
     - ``DROP_UNSOLICITED``

A response that breaks both rules is counted once, under ``DROP_LANE``. While the core
is in reset ``rsp_valid`` is ignored and nothing is counted.

Output word
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 191:0
     - ``elements``
     - One to four folded elements in ascending coordinate order from element 0; unused slots are zero
   * - 194:192
     - ``count``
     - Elements in the word, 0 to 4
   * - 206:195
     - ``row``
     - The job's ``row``
   * - 207
     - ``last``
     - Last word of the row
   * - 208
     - ``source``
     - ``k div 2`` of the tile that wrote the word

Tile ``(c, k)`` writes its rows on lane ``2*c + (k mod 2)``. Lane, ``source`` and the
word order identify the tile, so two jobs with the same ``row`` on one lane stay apart.
The words of one row come in order on one lane. Words of the two tiles that share a lane
can interleave.

Row result
----------

A row's result is defined on the sequence ``S`` of its real elements, sorted by
coordinate; elements with equal coordinates, which can only come from different
streams, are adjacent in any order. ``S`` is cut into groups of four positions
(positions 0 to 3, 4 to 7 and so on). Each run of equal coordinates becomes one element
whose value is the sum of the run's values modulo 2^32. The element belongs to the group
of the run's first position. A sum of zero is kept. Each group that holds at least one
element gives one output word, in group order. ``last`` is set on the final word. A row
with no real element gives a single word with ``count`` 0 and ``last`` set.

For example, streams (3, 5, 9, 12, 15) and (5, 12, 14) give ``S`` = 3, 5, 5, 9 | 12, 12,
14, 15, and the words (3, 5, 9) and (12, 14, 15) with the values at 5 and 12 summed.

Streams whose elements are not strictly ascending give an unspecified row, still ending
in one word with ``last`` set.

Back-pressure
-------------

``fetch_ready`` and ``out_ready`` may be low for any number of cycles. A lane whose ready
stays high moves a word every cycle while the base holds one for it; a tile writes at
most one word every two cycles. The block takes a descriptor a cycle while
``job_ready`` is high. ``job_ready`` is low while the core is in reset, while
``job_enable`` is 0, and until the control registers have reached the core after a
reset.

Throughput
----------

Each tile takes one chunk every two cycles, two elements per tile and cycle, when its
four streams are long and used evenly (element ``i`` in stream ``i mod 4``) and the
response time is ``L = 4``; with random coordinates at least 1.9. With
fewer streams, or at longer response times, each stream's two chunks in flight bound the
rate; the rates measured at other latencies are given in the plan, section
"Throughput". The block sustains 24 elements a
cycle with 12 tiles only while streams average at least six chunks, because the job
port takes one descriptor a cycle.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
     - Minimum length
   * - ``rst_n`` alone
     - Clears every tile and the core side of the top. ``job_ready`` and every
       ``fetch_valid`` and ``out_valid`` are low, and ``rsp_valid`` is ignored, from the
       third ``clk`` edge after ``rst_n`` falls until the third ``clk`` edge after it
       rises. Outstanding requests and their responses are forgotten. The ring keeps running
       and reads ``core_in_reset`` as 1. After release the control registers are sent
       to the core again, and ``job_ready`` rises once they have arrived.
     - 96 ``clk`` cycles and 4 ``ring_clk`` cycles
   * - ``ring_rst_n`` alone
     - Returns the ring registers to their reset values and clears the ring node's
       frame state. From the third ``ring_clk`` edge after ``ring_rst_n`` falls until the
       third edge after it rises, ``ring_in_valid`` is ignored and ``ring_out_valid`` is
       low. A word taken at the first two ``ring_clk`` edges after ``ring_rst_n`` falls
       may be passed on or lost. The core runs on with its last control values until
       the first transfer after release, which brings the reset values.
     - 4 ``ring_clk`` cycles and 4 ``clk`` cycles
   * - Both
     - Both effects. Either may be released first.
     - Each its own

The core reset's length covers the synchronizer (3 cycles), the longest response time
(64 cycles) and the reset chain up a column (``TILES_PER_COLUMN`` + 1 cycles), so every
response to a request issued before the reset arrives while the core is still in reset.
Both clocks run during a reset.

Register ring
-------------

The ring is a daisy chain of 16-bit words on ``ring_clk``. A word is taken when
``ring_in_valid`` is high. Each frame is two words, a header and a data word; the node
counts words from its reset, so the first valid word after a ring reset is a header.
Both ring ports are registered: a word taken at edge ``n`` is driven on
``ring_out_valid`` and ``ring_out_data`` from edge ``n + 1``, so the next node takes it
at edge ``n + 2``. After ``ring_rst_n`` rises,
words are taken from the third ``ring_clk`` edge on; the ring has no ready, so a word
sent earlier is lost.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``address``
     - Register address
   * - 13:8
     - ``hop``
     - Nodes to pass before the addressed one
   * - 14
     - ``done``
     - Set by the addressed node
   * - 15
     - ``write``
     - 1 for a write, 0 for a read

A node that receives a header with ``done`` 0 and ``hop`` 0 is addressed. It sets
``done``, and for a write takes the data word into the register, or for a read replaces
the data word with the register's value. A node that receives ``done`` 0 and ``hop``
above 0 passes the header with ``hop`` one less. A header with ``done`` 1 passes
unchanged. Reads of an unused address return 0, and writes to it or to a read-only
register are ignored; both still set ``done``.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``CONTROL``
     - read-write
     - 0x0001
     - Bit 0 ``job_enable``: 0 stops the block taking descriptors. Bits 15:1 read 0.
   * - 0x01
     - ``STATUS``
     - read-only
     -
     - Bit 0 ``core_in_reset``, bit 1 ``idle`` (no job, or part of one, in the block),
       bit 2 ``control_pending`` (a control transfer not yet taken by the core). Bits 15:3
       read 0. Bits 0 and 1 are at most as old as the counters. During a core reset it
       reads 0x0007. A ``STATUS`` read whose header and data word directly follow a
       ``CONTROL`` write's data word reads ``control_pending`` as 1.
   * - 0x02
     - ``DROP_LANE``
     - read-only
     - 0
     - Responses dropped by the lane rule, saturating at 0xFFFF
   * - 0x03
     - ``DROP_UNSOLICITED``
     - read-only
     - 0
     - Responses dropped for a slot with no request outstanding, saturating
   * - 0x04
     - ``ROWS_DONE``
     - read-only
     - 0
     - Rows whose last word has left the block, modulo 2^16
   * - 0x05
     - ``SCRATCH``
     - read-write
     - 0x0000
     - No effect

A read returns the register as it is in the ``ring_clk`` cycle after its data word is
taken. A ``CONTROL`` write, or a reset's release, reaches the core and clears
``control_pending`` within 10 ``ring_clk`` and 10 ``clk`` cycles, and ``job_ready``
follows the new ``job_enable`` within 4 ``clk`` cycles.

``CONTROL`` lives in the ring domain and is sent to the core after every write and after
either reset ends. The counters live in the core domain, are cleared by the core reset,
and are copied to the ring domain continuously, so a read returns a value at most 40
``clk`` cycles and 8 ``ring_clk`` cycles old, and in the first 8 ``ring_clk`` cycles
after ``ring_clk`` restarts from a stop it can return a value from before the stop.

Tile interface
--------------

The tiles of a column abut. Each north pin meets the pin of the same name with the
``s_`` prefix on the tile above, at the same x and layer. The top ties the north inputs
of the column's top tile and joins its scan outputs to its scan returns above the
column. The top reaches no other tile pin than ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 26 6 10 58

   * - Ports (south, north)
     - Dir
     - Width
     - Description
   * - ``s_chunk_valid``, ``n_chunk_valid``
     - in, out
     - 2
     - North-bound chunk bus, slot ``j`` for tiles with ``k mod 2 = j``
   * - ``s_chunk_data``, ``n_chunk_data``
     - in, out
     - 2 x 200
     - Slot ``j`` in bits ``200*j+199 : 200*j``: chunk in 191:0, tag bits 7:0 in 199:192
   * - ``s_job_valid``, ``n_job_valid``
     - in, out
     - 1
     - Job lane
   * - ``s_job_data``, ``n_job_data``
     - in, out
     - 18
     - ``row`` in 11:0, stream mask in 15:12, tile position in 17:16
   * - ``s_credit_valid``, ``n_credit_valid``
     - in, out
     - 2
     - Result credits, slot ``j`` for tiles with ``k mod 2 = j``
   * - ``s_credit_tile``, ``n_credit_tile``
     - in, out
     - 2 x 2
     - Tile position that a credit is for
   * - ``s_fetch_hold``, ``n_fetch_hold``
     - in, out
     - 2
     - Fetch lane held, bit ``j`` for tiles with ``k mod 2 = j``
   * - ``n_result_valid``, ``s_result_valid``
     - in, out
     - 2
     - South-bound result bus, slot ``j`` for tiles with ``k mod 2 = j``
   * - ``n_result_data``, ``s_result_data``
     - in, out
     - 2 x 210
     - Output word bits 207:0, then the tile position in 209:208
   * - ``n_refill``, ``s_refill``
     - in, out
     - 4 x 3
     - Refill lanes, lane ``i`` in bits ``3*i+2 : 3*i`` as {valid, stream}
   * - ``s_tile_id``, ``n_tile_id``
     - in, out
     - 2
     - Own position in, position plus one out
   * - ``s_reset``, ``n_reset``
     - in, out
     - 1
     - Registered core reset, active high
   * - ``s_scan_in``, ``n_scan_out``
     - in, out
     - 4
     - Tile scan chains, south to north
   * - ``n_scan_ret_in``, ``s_scan_ret_out``
     - in, out
     - 4
     - Return path of the column's chains, north to south
   * - ``s_scan_en``, ``n_scan_en``; ``s_test_mode``, ``n_test_mode``
     - in, out
     - 1
     - Buffered feedthroughs

The chunk bus, the job lane, the credits, the fetch hold, the result bus, the tile
position and the reset are registered once in every tile's column stop. A tile takes a chunk slot or the
job when its tile position matches its own, in the cycle the word arrives at its south
pins, and the slot leaves on the north side empty. It inserts a result into slot
``k mod 2`` when the word arriving from the north in that slot is empty and it holds a
credit, and it spends the credit. The column base gives each tile its credits after
reset and one more for each of the tile's words that leaves the block. A tile holds at
most 31 credits.

Each tile drives refill lane 0 of its south edge from a register and passes north lanes
``i`` to south lanes ``i + 1`` as buffered wires, so the base sees tile ``k``'s choice on
lane ``k`` in the cycle after the tile's register is loaded. North lane 3 is not read.
A refill choice {1, stream} says that the stream has one more free buffer slot to fetch
into. After reset both slots of every stream are free, and the tile sends no choice for
them; the base counts them from its own reset.

The base sets fetch hold bit ``j`` from a register of the inverse of ``fetch_ready`` on
lane ``2*c + j``. While a tile sees its hold bit set, it keeps its refill choices, so that
after the lane resumes they leave in the order of the refill rule: a stream with no head
chunk first, then the stream whose head chunk has the smallest last coordinate. Buffer slots of a stream are filled and read in request order, alternating from
slot 0 after reset, and the base names the same alternating slot in the tag.

The base gives a tile at most two jobs at a time: the running job and the queued one. A
job counts until its row's last word reaches the column base. The stream mask marks the streams
with a nonzero count.
