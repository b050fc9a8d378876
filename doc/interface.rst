donegal-sgw interface
=====================

donegal-sgw walks NVMe scatter-gather lists for one host port. The queue
manager hands it walks, the walker reads the list lines over CXL.cache with
RdShared, holds them coherently while it parses them, and emits one fragment
per Data Block or Bit Bucket descriptor to the DMA engine of the walk's lane.
This note gives what is seen at the ports and registers of the top ``sgw``
and of the lane partition ``sgw_lane``, fully enough to verify from. Sizes,
floorplan and clocking are in the plan.

Conventions
-----------

- Every interface is valid/ready. A transfer happens at a rising edge of the
  interface clock when valid and ready are both high. Valid, once high, stays
  high with stable payload until the transfer.
- A line address is a 46-bit host physical address of a 64-byte line
  (byte address bits 51 to 6). Byte addresses are 52 bits.
- The set of a line is ``set(a) = a[4:0] ^ a[9:5] ^ a[14:10]``. The same
  function is used by the lane allocator, the tag array and the snoop
  pipeline (``sgw_pkg::line_set``).
- A slot is named inside a lane by ``{way, set}`` (6 bits) and at the top by
  the 9-bit tag ``{lane[2:0], way, set[4:0]}``. The tag is the CXL.cache tag
  of the slot's RdShared.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - meaning
   * - ``clk``
     - in
     -
     - 1.28 GHz main clock
   * - ``div_sync``
     - in
     - clk
     - divider phase pulse from the chip clock controller
   * - ``pclk``
     - in
     -
     - 100 MHz APB clock, asynchronous to clk
   * - ``scan_clk``
     - in
     -
     - 100 MHz shift clock
   * - ``por_n``
     - in
     - async
     - cold reset, active low; clears everything that ``rst_n`` clears and
       the CXL.cache transaction state
   * - ``rst_n``
     - in
     - async
     - warm reset of the clk family, active low
   * - ``presetn``
     - in
     - async
     - reset of the pclk domain, active low
   * - ``scan_mode``, ``scan_en``
     - in
     - static
     - shift mode select and scan enable
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - in, out
     - scan_clk
     - lane n on bits 4n to 4n+3, top on bits 32 to 35
   * - ``cxl_data_valid``, ``cxl_data_ready``, ``cxl_data_tag[8:0]``,
       ``cxl_data[511:0]``
     - in, out, in, in
     - clk_h
     - host-to-device data of one line for tag
   * - ``cxl_snp_valid``, ``cxl_snp_ready``, ``cxl_snp_addr[45:0]``
     - in, out, in
     - clk_h
     - SnpInv of a line address
   * - ``cxl_req_valid``, ``cxl_req_ready``, ``cxl_req_addr[45:0]``,
       ``cxl_req_tag[8:0]``
     - out, in, out, out
     - clk_h
     - RdShared of a line address with tag
   * - ``cxl_rsp_valid``, ``cxl_rsp_ready``, ``cxl_rsp_hit``
     - out, in, out
     - clk_h
     - snoop response, one per snoop, in snoop order
   * - ``qm_valid``, ``qm_ready``, ``qm_req[127:0]``
     - in, out, in
     - clk_q
     - walk request
   * - ``dma_valid[7:0]``, ``dma_ready[7:0]``, ``dma_frag[831:0]``
     - out, in, out
     - clk_q
     - fragment stream of lane n on bit n and bits 104n+103 to 104n
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``,
       ``apb_pslverr``
     - in, in, in, in, in, out, out, out
     - pclk
     - APB3 registers

Walk request and fragment
-------------------------

A walk request is ``qm_req = {context[15:0], function[15:0],
total_length[31:0], head_address[63:0]}``. ``context[9:7]`` is the lane and
``context[6:0]`` the walk's entry in that lane. ``head_address`` is the byte
address of the first descriptor of the first segment. ``qm_ready`` stays low
while the walk in the port waits for an admission credit of its lane, so a
lane whose DMA port is held can hold walks for every lane.

A fragment is ``{last, context[6:0], length[31:0], kind[1:0], code[9:0],
address[51:0]}`` (104 bits, ``last`` at bit 103).

.. list-table::
   :header-rows: 1

   * - kind
     - meaning
     - address
     - length
     - code
   * - 0
     - data: transfer ``length`` bytes at ``address``
     - Data Block address
     - bytes
     - 0
   * - 1
     - Bit Bucket: discard ``length`` bytes
     - 0
     - bytes
     - 0
   * - 2
     - error: the walk ends here
     - address of the failing descriptor, or the head address
     - bytes still owed
     - error code below

``last`` is 1 on the final fragment of a walk: the one that brings the
transferred length to ``total_length``, or the error fragment.

Error codes
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - code
     - name
     - cause
   * - 1
     - FUNCTION
     - ``function`` lies in no enabled function window
   * - 2
     - CONTEXT
     - ``context[15:10]`` is not zero
   * - 3
     - BUSY
     - the walk's entry is still running a walk; that walk goes on. A walk
       stops running when the release of its last line is answered, before
       its last fragment leaves the DMA port.
   * - 4
     - RANGE
     - a head, Data Block or segment address is at or above 2^52
   * - 5
     - ALIGN
     - a head or segment address is not a multiple of 16
   * - 6
     - TYPE
     - a descriptor type other than 0 to 3, or a subtype other than 0
   * - 7
     - SEGMENT
     - a segment length of zero or not a multiple of 16, or a Segment or
       Last Segment descriptor inside a last segment
   * - 8
     - SHORT
     - the list ended before ``total_length`` was reached
   * - 9
     - ZERO
     - ``total_length`` is zero
   * - 10
     - DISABLED
     - the walker is disabled (``CTRL.ENABLE`` is 0)

Codes 1, 2, 9 and 10 are found by the dispatcher, in the order DISABLED,
CONTEXT, FUNCTION, ZERO, and 3, 4 and 5 (head address) by walk admission, in
the order BUSY, RANGE, ALIGN, the rest while parsing. A refused walk's error
fragment leaves on the lane that ``context[9:7]`` names, with
``context[6:0]``, also when ``context[15:10]`` is not zero. The address field
of an error fragment holds bits 51 to 0 of the failing descriptor's address,
or of the head address for codes found by the dispatcher or at admission. An
error found at admission or dispatch gives one error fragment with ``last``
set and no line read.

Descriptors
-----------

A descriptor is 16 bytes, four to a line, little-endian: address in bytes 0
to 7, length in bytes 8 to 11, and the SGL identifier in byte 15 (type in
bits 7 to 4, subtype in bits 3 to 0). Descriptor i of a line occupies bits
128i+127 to 128i of the 512-bit line.

.. list-table::
   :header-rows: 1

   * - type
     - name
     - action
   * - 0
     - Data Block
     - one data fragment of ``min(length, remaining)`` bytes
   * - 1
     - Bit Bucket
     - one Bit Bucket fragment of ``min(length, remaining)`` bytes
   * - 2
     - Segment
     - ends the current segment; the next segment is ``length`` bytes at
       ``address``
   * - 3
     - Last Segment
     - as Segment, and the next segment is the last

Walk rules:

- The first segment starts at ``head_address`` and has no length. It ends at
  its first Segment or Last Segment descriptor.
- A Segment or Last Segment descriptor always ends the current segment.
  Descriptors after it in the same segment are not read.
- A segment of ``length`` bytes holds ``length/16`` descriptors. A
  non-last segment that runs out of descriptors, or a last segment that runs
  out while ``remaining`` is not zero, ends the walk with SHORT.
- A Data Block or Bit Bucket of length zero is skipped and gives no fragment,
  after its TYPE and RANGE checks.
- ``remaining`` starts at ``total_length`` and falls by each fragment's
  length. The fragment that brings it to zero has ``last`` set, and the walk
  ends without reading further descriptors.
- A SHORT error fragment carries the address of the last descriptor of the
  segment that ran out.
- Errors are checked in this order for each descriptor: TYPE, RANGE (Data
  Block address at or above 2^52; the fragment's end is not checked),
  then for Segment and Last Segment: SEGMENT, RANGE, ALIGN.

The fragments of one walk leave in list order. Fragments of different walks
in one lane interleave in a free order.

Line slots
----------

Each lane has 64 line slots in 32 sets of two ways; the top has the tag of
every slot. A walk owns the slots it uses. Two walks never share a slot, even
for one line address, so the tag array can hold one line in several slots
(in one lane or in several lanes).

Slot life in the lane: free, pending (requested), resident (data written),
releasing (release sent), and back to free. A slot returns to free only
through the release answer, or through a squash of a slot that was not
releasing. A lane keeps a slot busy until its release is answered, even if a
squash comes meanwhile.

- A lane runs a walk one line at a time and parses the walk's next line only
  after the release of the current one is answered as released.
- The prefetcher keeps up to two lines ahead of the current line in flight
  for each walk (the next lines of a bounded or unbounded segment), when
  ``CTRL.PREFETCH`` is set. It never takes the last free way of a set that a
  demand request (a walk's current line, or a refetch) is waiting for.
- When a demand request finds no free way in its set, the lane releases a
  resident prefetched line of that set that no walk can parse before it,
  unparsed, and gives its way to the demand request, ahead of any prefetch.
- Inside the unbounded first segment the prefetcher works as in a bounded
  one, with the same two-line lead. No line ahead of a walk's first line is
  requested until that line has been parsed. The segment's end is known only once its
  Segment or Last Segment descriptor is parsed, so up to two lines past that
  end can be read. They are released unparsed once resident, and the host
  must allow a RdShared of up to two lines (128 bytes) past a first
  segment's last line.
- The lead counts from the current line whether or not its read is still
  pending, so a line ahead can be requested before the current line has
  arrived.
- A prefetched line that is no longer needed (its walk ended, or took a
  Segment descriptor elsewhere) is released unparsed once it is resident. If
  its read is still pending, the slot stays allocated until its data has
  arrived, including a reissued read, and is then released unparsed.
- A demand request can take only a resident prefetched line. A pending one
  keeps its way until its data has arrived. The prefetcher works for a walk
  only until the walk has parsed its current line, and when that line's
  release is sent, the walk's prefetched lines that it will not parse are
  released unparsed.

Top side:

- Allocation. The request arbiter takes one line request ``{address, way}``
  from a lane, writes the tag entry and valid bit, writes the ORT entry and
  sets it pending, and then sends the RdShared. It waits while the tag still
  has a read outstanding (pending, also from before a warm reset), while a
  snoop to that set is between its tag read and its clear, and while a
  squash of that slot is in flight.
- Release. A release travels the tag pipeline in order with snoops. If the
  valid bit is set, it clears it and answers "released"; if not (a snoop
  took the line first), it answers "squashed". A snoop that arrives after
  the release misses.
- Snoop. A SnpInv reads the tag array at its set and compares all sixteen
  entries. It acts on every matching valid slot. A match on a pending slot
  marks the ORT entry squashed and needs no lane trip. A match on a resident
  slot clears its valid bit and sends a squash to the owning lane, with one
  bit for each lane way. The one response waits for the acknowledgement of
  every lane squashed, and ``cxl_rsp_hit`` is 1 if any matching slot was
  resident. With no match the response is a miss.
- A read is outstanding from the transfer of its RdShared until its data
  transfer. The host never sends data for a tag before its RdShared. For a
  RdShared that it receives after sending a SnpInv of the same line, the host
  returns data no older than that snoop.
- Data. Data for a pending, not squashed tag makes the slot resident and is
  sent to the lane. Data for a squashed tag is dropped and the RdShared is
  sent again for the same tag and address. Data for a tag with no read
  outstanding, or one owed from before a warm reset, is dropped, and in the
  latter case the tag is freed.
- Ordering point. The ORT moves a tag from pending to resident in the stage
  that also takes the snoops' pending check, and from there data and squash
  reach the lane over pipelines of equal depth. A lane therefore sees a
  slot's data before any squash ordered after it. Data and a SnpInv accepted
  on the same clk_h edge are ordered data first: the data's ORT check is one
  clk cycle ahead of the snoop's compare, so the snoop finds the slot
  resident, squashes it and answers hit.
- The hit bit and the squash are decided at the clear. A resident match
  whose valid bit a release cleared just ahead of the snoop answers miss and
  sends no squash.
- The tag and ORT write of an allocation waits while a snoop to that set is
  in its compare or clear stage. A snoop in its tag read stage sees the
  allocation through the bypass. A squash is in flight from the clear until
  the top captures its acknowledgement, and the top may hold every
  allocation of that lane meanwhile. When a snoop and a release both wait
  for the tag pipeline, the snoop enters first. Squashes reach a lane in
  order, and the top matches each ``sq_ack`` to the oldest response that
  waits for that lane.

Fragment check
--------------

Every fragment carries its slot. It waits in the lane's fragment FIFO until
its slot's release is answered. The answer "released" marks that slot's
fragments in the FIFO as released, so they pass whatever later happens to
the slot. A squash marks every unreleased fragment of the slot, in the FIFO
and in the engines, as squashed, in the clk cycle in which it is applied;
the head drops squashed fragments, one per clk cycle. The squashed walk goes
back to the start of the squashed line (the state that it had when it began
parsing that line), refetches it and resumes. Fragments from admission
errors carry no slot and are released when written.

A full FIFO stalls the engines, so a late release answer costs throughput
and never loses a fragment. A lane starts parsing a line only when the FIFO
has a free entry, not reserved by another line being parsed, for each
descriptor left in the line and one more when the line holds the end of a
bounded segment (five at most), and reserves them. A line being
parsed therefore never waits for FIFO space, because a line that waits
behind its own unreleased fragment would never be released.

A squash applied in the cycle in which an engine writes a fragment of that
slot marks the fragment squashed, and a release of the slot decided in that
cycle is not sent. The walk of a squashed releasing slot goes back at the
squash and may refetch its line into the other way while the squashed slot
waits for its release answer.

Only a fragment that passed the check in a clk cycle before a clk_q edge
moves toward the DMA port, so every fragment that reaches the port is from a
released line, no snoop can give that line up any more, and a snoop
response never waits on DMA ready.

Snoop bound
-----------

A snoop accepted at the port gives its response at the response port within
8 clk_h cycles when ``cxl_rsp_ready`` is high and no snoop is ahead of it.
Responses leave in snoop order. The bound does not hold for a snoop
answered after a warm reset, which waits for the reset to end. The response queue holds eight responses.
``cxl_snp_ready`` is low while the snoops accepted and not yet answered at
the port reach eight.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
   * - ``por_n``
     - everything in the clk family but the dividers
     - the pclk domain, the divider phase
   * - ``rst_n``
     - lanes, dispatcher, arbiter, tag valid bits, configuration, the WALKS,
       SNOOPS and SQUASHES counters
     - ORT pending and squashed state, owed snoop responses
   * - ``presetn``
     - APB side and its handshake state
     - the configuration in clk registers; walks go on
   * - ``scan_mode``
     - nothing
     -

- The dividers have no reset. Their phase is set by ``div_sync`` alone, so
  the chip must pulse ``div_sync`` before ``por_n`` ends.
- ``rst_n`` and ``por_n`` are synchronized in clk, and every reset register
  of the top takes the synchronizer's state on the same clk_q edge, so the
  three sides enter reset together and leave it together, for a pulse of any
  length; each lane's clk side follows one clk cycle later. The dividers run
  through every reset.
- While the logic behind a port is in reset, its ready and its valid are low.
  That holds for every CXL.cache, queue manager and DMA port during ``rst_n``
  and ``por_n``, and for the APB port during ``presetn``.
- The readies and valids of the CXL.cache, queue manager and DMA ports fall
  on the clk_q edge on which the logic behind them enters reset, which is the
  second to the fifth clk edge after ``rst_n`` or ``por_n`` falls. The reset
  ends on a clk_q edge, the seventh to the tenth clk edge after the pin
  rises, and each ready rises one cycle of its own clock later.
  ``apb_pready`` is low from the first pclk edge after ``presetn`` falls.
- A transfer that a port takes before its ready falls is handled as one
  taken before the reset: a walk is dropped with the walks that were
  running, data is dropped as owed, and a snoop is answered after the
  reset. A walk taken after ``qm_ready`` rises again is served.
- ``cxl_data_ready`` is also low while two squashed reads wait to send their
  RdShared again. A read counts as waiting from the second clk_h edge after
  its dropped data until its RdShared transfer, so up to two more data can
  be taken after the data that makes the second one wait.
- After ``rst_n`` alone, every read that was outstanding stays outstanding as
  owed: its data is dropped when it comes, and its tag is freed then, and
  not before. A tag is never reused while its read is outstanding. A
  squashed pending entry becomes owed too, and its RdShared is not sent
  again. A read that was allocated before ``rst_n`` and whose RdShared has
  not been sent is sent after the reset as an owed read, and so is a read
  whose RdShared waits to be sent again. ``rst_n`` drops the line request
  and release queues and everything on its way to the lanes.
- After ``rst_n`` alone, every snoop that was accepted and not answered is
  answered, in order. The hit bit is the one decided at the snoop's clear
  stage, so a snoop that reaches it after ``rst_n`` has cleared the tag
  valid bits answers miss. A response that waited for a squash
  acknowledgement is sent with the hit bit it had.
- An APB access to a clk-side register while the clk side is in reset ends
  with ``apb_pslverr`` and has no effect. An access to a clk-side register
  that starts within two pclk cycles after the readies rise can still end
  with ``apb_pslverr``. A reset of ``presetn`` alone leaves
  the walker running on the configuration that it holds.

Dividers
--------

clk_h is clk divided by 2 and clk_q clk divided by 4, both made at the clock
center. A clk edge that samples ``div_sync`` high restarts both dividers,
so that clk_h and clk_q rise together at the next clk edge. ``rst_n`` never moves the phase. In shift mode
``scan_mode`` selects ``scan_clk`` for clk, clk_h, clk_q and pclk.

APB registers
-------------

32-bit registers; byte address ``apb_paddr[11:0]``, word aligned. An access
to an unlisted or misaligned address reads 0, ignores the write and ends
with ``apb_pslverr``. A write to a read-only register is ignored and ends
without ``apb_pslverr``. Registers marked clk live in clk registers and are written
and read through the handshake crossing, so their accesses take several pclk
cycles (``apb_pready`` low meanwhile).

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - side
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - pclk
     - 0x5347_0100
     - constant
   * - 0x004
     - CTRL
     - RW
     - clk
     - 0x0000_0013
     - bit 0 ENABLE (walks accepted), bit 1 PREFETCH, bits 7 to 4 WIN_EN
       (one per function window). Bits not listed read 0 and ignore writes.
   * - 0x010 + 4w, w = 0 to 3
     - FUNC_WIN[w]
     - RW
     - clk
     - 0xFFFF_0000 for w = 0, else 0
     - bits 15 to 0 base, 31 to 16 limit; a function f lies in window w when
       WIN_EN[w] and base <= f <= limit
   * - 0x020
     - WALKS
     - RO
     - clk
     - 0
     - walks ended after admission, all lanes, wraps at 2^32; walks
       refused by the dispatcher or at admission are not counted
   * - 0x024
     - SNOOPS
     - RO
     - clk
     - 0
     - snoops answered, wraps at 2^32
   * - 0x028
     - SQUASHES
     - RO
     - clk
     - 0
     - lane squashes applied, wraps at 2^32
   * - 0x02C
     - STATUS
     - RO
     - clk
     - 0
     - bits 7 to 0: lane n busy (a walk running)

Lane ports
----------

Every lane port is registered at the lane boundary, so each path between the
top and a lane is flop to flop, apart from ``frag_ready``, which goes only to
the clk_q output stage. Outputs come straight from flops. Clock: clk unless
stated.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``clk``, ``clk_q``
     - in
     - lane clocks, both taken from the top's clock center
   * - ``rst_n``, ``rst_q_n``
     - in
     - synchronous resets in clk and clk_q, from the top's reset registers
   * - ``scan_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, in, out
     - scan; ``scan_out`` is 0 until the chains are stitched
   * - ``wd_valid``, ``wd_walk[106:0]``, ``wd_credit``
     - in, in, out
     - walk dispatch: ``{error[3:0], context[6:0], total_length[31:0],
       head_address[63:0]}``; ``error`` non-zero is a code
       found by the dispatcher. The lane pulses ``wd_credit`` for each entry
       it takes from its admission queue of four; the dispatcher starts with
       four credits per lane.
   * - ``lr_valid``, ``lr_addr[45:0]``, ``lr_way``, ``lr_credit``
     - out, out, out, in
     - line request for slot ``{lr_way, set(lr_addr)}``; the top pulses
       ``lr_credit`` when it takes a request from its queue of two per lane,
       and the lane starts with two credits
   * - ``rel_valid``, ``rel_slot[5:0]``
     - out, out
     - release of a slot; at most four outstanding per lane, which the top
       queues
   * - ``rel_ack_valid``, ``rel_ack_slot[5:0]``, ``rel_ack_squashed``
     - in, in, in
     - release answer
   * - ``rsp_valid``, ``rsp_slot[5:0]``, ``rsp_data[511:0]``
     - in, in, in
     - line data for a slot
   * - ``sq_valid``, ``sq_set[4:0]``, ``sq_ways[1:0]``
     - in, in, in
     - squash of the slots ``{w, sq_set}`` for each set bit w
   * - ``sq_ack``
     - out
     - one pulse for each ``sq_valid``, exactly three clk cycles after
       ``sq_valid`` at the pins (capture, apply and acknowledge registers)
   * - ``cfg_prefetch``
     - in
     - prefetcher enable (``CTRL.PREFETCH``)
   * - ``st_busy``, ``st_walk_done``, ``st_squash``
     - out, out, out
     - a walk is running; a walk ended (pulse); a squash applied (pulse)
   * - ``frag_valid``, ``frag_ready``, ``frag_data[103:0]``
     - out, in, out
     - clk_q: the lane's fragment stream, wired to ``dma_valid[n]``,
       ``dma_ready[n]`` and ``dma_frag`` of lane n

A squash and a release answer for one slot reach the lane in the order in
which the tag pipeline took the snoop and the release. Data for a slot
reaches the lane before any squash that the top ordered after it.
