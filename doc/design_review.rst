donegal-sgw design review
=========================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Only faults shown with a failing case
were kept. Rows 1 to 9 come from the first review, and rows 10 to 15 from a
second review of the revised plan, which reworked the line slot, fragment
check and reset rules. Every fix is carried by the plan or by the interface
specification (sections named in the table). Every bench run and model in the
last column passes on the RTL and bench of this commit, apart from the fragment
rate goal of row 7, which is missed (see the runs table). The IR check at
both levels has not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 3 34 7 34 22

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - 1
     - ``rst_n`` held the dividers, so clk_h and clk_q stopped during a warm
       reset. The CXL.cache and queue manager ports kept ready high and lost
       what was sent in reset, and the clk side left reset one clk_q period
       before clk_q.
     - serious
     - The dividers run through every reset. The clk_h and clk_q resets are
       taken synchronously from the clk synchronizer and end on one clk_q
       edge, and a port in reset holds ready and valid low (the plan,
       Resets).
     - rst
   * - 2
     - Nothing set the divider phase at the boundary, so the neighbours'
       clk_h and clk_q could be one to three clk periods off ours. At one
       clk of offset a CXL.cache path had 34 ps instead of about 800, and
       the clk_q ports failed at every offset but zero.
     - serious
     - ``div_sync`` from the chip clock controller, shared with the
       neighbours, restarts both dividers, and ``rst_n`` never moves the
       phase (the interface specification, Dividers).
     - warm_reset (phase after ``div_sync`` and across ``rst_n``), and the port
       budgets in sign-off timing
   * - 3
     - ``presetn`` alone after an odd number of APB writes reset the pclk
       toggle. The clk side saw a change, loaded reset values and refused
       later walks of that function. ``rst_n`` alone replayed the last
       write.
     - serious
     - The configuration lives in clk registers behind a request and
       acknowledge handshake. Each reset is synchronized into the other
       domain, a side whose partner is in reset clears its handshake state,
       and a clk-side APB access during ``rst_n`` ends with
       ``apb_pslverr`` (the interface specification, Resets).
     - apb_reset, apb
   * - 4
     - A snoop read a slot's old tag in cycle 1, the slot was allocated to
       a new line in cycle 2, and the snoop's clear in cycle 3 removed the
       new line's valid bit. A later snoop of the new line missed while the
       lane used it.
     - serious
     - An allocation to a set waits while a snoop to that set is between
       its tag read and its clear. Releases go through the tag pipeline in
       order with snoops (the interface specification, Line slots).
     - ``model/sgw_pipeline.m``, snoops (snoop and allocation on one slot
       in adjacent cycles)
   * - 5
     - The lane acknowledged a squash only after a presented fragment of
       the line was taken. With DMA ready high a snoop took 7 clk_h, and
       with ready low for 1 us every later snoop waited, which can deadlock
       the host.
     - serious
     - A fragment moves toward the DMA port only after its line's release
       is answered, and the lane acknowledges exactly three clk cycles
       after the capture (the interface specification, Fragment check and
       Lane ports). The FIFO covers the release wait (the plan, Throughput).
     - backpressure, snoops (the 8 clk_h bound at both clk_q phases)
   * - 6
     - The 104-bit fragment had no room to mark a Bit Bucket or an error,
       so the DMA engine would write Bit Bucket bytes to the descriptor's
       reserved address.
     - serious
     - The address is 52 bits, and the upper 12 bits of the field carry the
       kind and an error code.
     - descriptors
   * - 7
     - The set was line address bits 4 to 0, so every page-aligned segment
       began in set 0. Eight walks per lane then shared two ways, and the
       fragment rate fell to about 27%.
     - serious
     - The set is the XOR of line address bits 4 to 0, 9 to 5 and 14 to 10,
       one function in the lane allocator, the tag array and the snoop
       pipeline.
     - workload (page-aligned lists, fragment rate goal of 100)
   * - 8
     - The plan claimed that squashes cost no throughput. With two engines
       exactly matched, one drop per clk_q cycle and refetches that take
       slots, each resident hit costs the lane about ten fragment slots.
     - minor
     - The claim is withdrawn. The FIFO head drops one squashed fragment
       per clk cycle, and the cost is recorded, not bounded.
     - snoop_rate
   * - 9
     - The top's grid used M8 straps and M8 supply pins, above the top's
       own layers, on a layer that the chip owns and for which the kit
       gives no resistance.
     - serious
     - The lane keeps its supply wires to M6 and the top to M7, on the
       kept two thirds of the M7 tracks, fed at a 40 um grid (the plan,
       Power grid).
     - IR drop at both levels with the feed points, floorplan check in CI
   * - 10
     - A release lost the race to a snoop and cleared the valid bit of the
       slot's next line. The lane had reallocated a slot that a squash
       freed while the old release still waited in the tag pipeline.
     - serious
     - The slot stays busy in the lane until its release is answered. The
       top answers "squashed" when the valid bit is already clear, and the
       lane then marks no fragment released (the interface specification,
       Line slots).
     - ``model/sgw_pipeline.m``, ``model/sgw_messages.m``, snoops
   * - 11
     - After ``rst_n`` alone, data of an old read was taken for a new read
       with the same tag, and a snoop accepted before the reset never got
       its response.
     - serious
     - Outstanding-read state and owed snoop responses survive ``rst_n``,
       and only the new cold reset ``por_n`` clears them. Owed data is
       dropped when it comes and its tag freed then, and owed snoops are
       answered after the reset (the interface specification, Resets).
     - warm_reset, ``model/sgw_messages.m``
   * - 12
     - Prefetched lines could hold both ways of a set that squashed lines
       needed, and the lane deadlocked.
     - serious
     - A demand request (a walk's current line or a refetch) takes a way
       from a resident prefetched line that no walk can parse before it,
       which is released unparsed, ahead of any prefetch. A prefetch never
       takes the last free way of a set that a demand request waits for
       (the interface specification, Line slots).
     - ``model/sgw_messages.m``, snoop_rate, snoops (two walks whose
       prefetches wait for both ways of set 16 when their lines, 0x1FF and
       0x81FF, are squashed)
   * - 13
     - The slot epoch could wrap while a stale fragment waited in the FIFO,
       because epochs were compared only at the head, so the stale
       fragment passed.
     - serious
     - A squash marks every unreleased fragment of the slot, in the FIFO and
       in the engines, as squashed in the cycle in which it is applied. The
       head drops by this mark, and no epoch is kept (the interface
       specification, Fragment check).
     - ``model/sgw_pipeline.m``, snoop_rate, snoops (a stale fragment
       behind a stalled head while its slot is squashed and refetched nine
       times)
   * - 14
     - A prefetched line that was no longer needed while its read was
       pending had no safe release. Freeing it would reuse a tag with a
       read outstanding.
     - serious
     - The slot stays allocated until its data has arrived, including a
       reissued read, and is then released unparsed. The top never frees a
       tag with a read outstanding (the interface specification, Line
       slots).
     - hazards (a prefetched line that its walk leaves by a Segment
       descriptor while the host holds its read), descriptors,
       ``model/sgw_messages.m``
   * - 15
     - Two walks can hold the same line in two slots, but the snoop rules
       covered one matching slot, so the response could leave while the
       other copy stayed resident.
     - serious
     - A snoop acts on every matching slot, a squash carries a bit for each
       lane way, and the one response waits for every acknowledgement and
       reports a hit if any copy was resident (the interface specification,
       Line slots).
     - snoops (two walks on one line), ``model/sgw_pipeline.m``
