Design review
=============

The architecture plan was reviewed before design work by reads of the requirements and the plan alone, each working concrete cases through it. A second review of the plan added cases 2.1 to 2.6. Every finding below was fixed in the plan or the specification before the RTL, and each row names the test or run that covers it. Severity is high where the fault loses or corrupts data or deadlocks the block, and medium where it costs throughput or a margin.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two lookups to one set one cycle apart (16 KB apart, or STAGE then FETCH of one line). The second reads the tags before the first's whole-set write-back and writes back a stale copy, so a staged tag is lost or one address takes two ways.
     - high
     - Set interlock at the tag port. An op whose set matches an op in the read, data or commit stage, or a pending write-back, waits. The write-back has a tag port cycle of its own.
     - ``directed_a`` (back-to-back same-set lookups, STAGE then FETCH), and the bank cycle model (fault without the interlock found)
   * - R2
     - A snoop to a line whose read is outstanding was held until the fill. The host sends no data while its snoop is unanswered, so both wait for ever.
     - high
     - Hold only when the fill has already been accepted at the west port (fill-arriving flag, set ahead of the data). Otherwise answer RspIHitI at once.
     - ``directed_b`` (snoops before, with and after a fill header, host withholding data), and the message model
   * - R3
     - Every snoop needed a fetch credit because it might recall. With the read limit at 1, or D2H request credits held back, snoops wait on reads and the block deadlocks.
     - high
     - A recall sets a refetch-pending flag. The bank sends refetches whenever it holds a fetch credit, so a snoop needs only a response credit.
     - ``directed_b`` (read limit 1, request credits held back, snoops arriving), the ``storm`` scenario "claim without fetch credit" (a refetch that holds a claim but no fetch credit does not hold back snoops), and the message model
   * - R4
     - Reset with reads open at the host. Old fills land on reissued CQIDs and release another address's data. Credit counters stay live for the two cycles of the reset pipeline.
     - high
     - Outstanding flag for each CQID, and a fill for one that is not outstanding is dropped. No read until the drain time has passed. Port valids and credits are gated by the first reset register.
     - ``reset`` runs (reset in mid-traffic with reads open, stale fills, access in the first cycle after reset, minimum length from a random state)
   * - R5
     - Lines staged without a slot are never freed. Four STAGEs to one set with no FETCH block that set for good.
     - high
     - A miss with no free way evicts an unbound filled line with no held snoop. An invalidating snoop frees an unbound line.
     - ``directed_a`` (five STAGEs to one set, then a FETCH)
   * - R6
     - The ready report fired only when a line became filled. A FETCH that binds a filled line, or a replayed snoop on a bound line, never reports, so the slot hangs.
     - high
     - At the end of every commit cycle, a line that is filled, bound, free of held snoops and not yet reported is reported. Reported flag per line.
     - ``directed_a`` (STAGE, fill, FETCH)
   * - R7
     - The hold-queue match computed a cycle early misses the entry that the op one stage ahead inserts or removes. A second snoop to a line overtakes the first or waits with no trigger.
     - high
     - The registered match is corrected at commit by the queue change of the op one stage ahead.
     - ``directed_b`` (two snoops to one line around its fill), and the bank cycle model. The models showed that the set interlock already keeps the op one stage ahead on another set, so the correction is always zero. The bank omits it and asserts that the read and data stages never hold the same set.
   * - R8
     - A slot reported ready, then recalled, is granted late. Its data is read before the refill writes and committed after it, so invalidated data is released.
     - high
     - A release is cancelled when a fill writes its line between the release's data read and its commit.
     - ``directed_c`` (line_ready low, recall and refill timed into the release window), and both models
   * - R9
     - The slot table took two writes per line through one port (at most 0.5 lines a cycle), and the grant could not see a slot's bank to apply the fill veto.
     - high
     - Bank, set and way of each ready slot are kept in flops, and the oldest ready slot whose bank is free is granted. The slot table holds each FETCH for retries.
     - ``workload`` (release rate at least 0.875)
   * - R10
     - Bank and set from raw address bits: a 4 KB stride puts every line in one bank and four sets.
     - medium
     - XOR-folded bank and set, superseded by case 2.6.
     - ``workload`` (strided streams)
   * - R11
     - The top's IR share of 2% does not close with one source point per bump, while the bank's share is mostly unused.
     - medium
     - Shares of 0.5% for the bank and 2.5% for the top. Each bump is given as points along its straps under a 16 um pad.
     - not run yet. ``signoff`` ir at both levels and the flat drop script need routed databases.
   * - R12
     - The slices added to 514 um for a 502 um die, and the top's own logic is well above 15,000 cells.
     - medium
     - Strips of 80 um. The top is expected at about 25,000 cells, within its ceiling.
     - the floorplan check in CI (``scripts/check_floorplan.tcl``) and the cell counts at first synthesis in ``runs/``. The top's own logic synthesizes to about 38,000 cells, above its ceiling of 30,000 (open).
   * - 2.1
     - Line X is waiting for its read. Its data and a SnpInv to X arrive in the same cycle. The fill-arriving mark reaches the bank one cycle after the snoop's commit, so the snoop is answered as a miss, and the old data is filled and released while the host believes the block holds no copy.
     - high
     - One snoop delay register in the west strip, for all banks, so a mark captured at the bank up to one edge after a snoop is seen by it. Snoop latency is 9 of 11 cycles. The specification states that in a shared cycle the data is the older.
     - ``directed_b`` (data header and SnpInv in one cycle), and the bank cycle model (fault without the delay register found)
   * - 2.2
     - A slot is granted from a stale ready bit while its line is recalled and refilled. The refill's ready report reaches the scheduler before the cancel, the cancel clears the bit, and the slot never gets its line.
     - high
     - The ready bit is cleared at the grant and set by any later report. A cancel returns only the output queue entry.
     - ``directed_c``, and both models (faults that clear the ready bit at cancel found)
   * - 2.3
     - Reset discards snoops that were taken but not answered. The host keeps them open and withholds the data of a later read of that line for ever.
     - high
     - The link layer keeps each snoop until answered and presents it again after reset. The block answers it RspIHitI, and the drain time covers the fills that this releases.
     - ``reset`` runs (unanswered snoops presented again after reset), and the reset variant of the message model
   * - 2.4
     - Data that the host marks as poisoned is released to the tensor engines as good data.
     - high
     - Poison travels with the fill, is kept per line, and leaves on ``line_poison`` with the line.
     - ``poison``
   * - 2.5
     - A refused STAGE has no slot, so its retry reissues another slot's old FETCH.
     - high
     - The bank drops a refused STAGE with no retry. STAGE is a hint.
     - ``directed_a`` (refused STAGE)
   * - 2.6
     - The bank hash sends 64 KB and 1 MB strides to one bank, which halves throughput.
     - medium
     - Bank is the XOR of every two-bit group of A[51:6] and set the XOR of every six-bit group of A[51:8]. The tag still rebuilds the address.
     - ``workload`` (sequential, 256-byte, 64 KB and 1 MB strides) and ``directed_a``
   * - V1
     - Found in verification, after the plan was fixed. With the snoop delay register of case 2.1, a snoop that can see a fill-arriving mark commits in the fill's own cycle, after the fill. Under the link order that the specification requires (data sent before a snoop is never presented after it), no snoop is ever held, and the hold queue and its replay path are unreachable.
     - low
     - The queue stays, because the requirements place a snoop hold queue in every bank and size the bank by its depth. The bank contract at its own pins still admits a fill that lags its arrival mark by one edge, and there the queue holds and replays snoops. The link order of the specification is not widened to reach it from the top.
     - The bank-pin bench (``hsp_bank_tb``, ``+test=holds``, ``order`` and ``marks``) loads, replays and drains the queue, and gives the bank its coverage (99.6% lines, 99.5% branches). With the top's bench alone the bank's branches reach 88.3%, which is listed as a weakness in the verification chapter.
