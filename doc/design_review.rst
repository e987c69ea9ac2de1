.. ============================================================================
.. design_review.rst
.. Review findings of the plan and their resolution
.. ============================================================================

Design Review
=============

1. Scope
--------

The plan of the image was reviewed against the requirements before design work. The
reviewers worked concrete cases through the plan and reported faults that they could
show. A second set of cases was later found by reading the plan and the requirements.
The protocol models found further cases. Each row below gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers it.

2. Findings
-----------

The findings are given in the following table.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A read of X fails its EDC from a link error, a write of X issues three slots
       later, and the replay of the read sees the new data. A link error is logged as
       a cell failure. A failing write replayed after a younger write to X overwrites it.
     - serious
     - In-flight address table with the per-address ordering rules.
     - PENDING
   * - R2
     - Holding every read until its write's EDC is final halves the link for W(X), R(X)
       loops (9.5 M against 19.2 M bursts/s).
     - serious
     - Reads issue at once, and only their result waits for older writes to the address.
     - PENDING
   * - R3
     - With one transmit PLL per side, a recovery of one channel reloads the slot
       counters and shifts the other channel's latency by a slot.
     - serious
     - One transmit PLL through the edge clock bridge, one slot counter, aligned once after
       a transmit reset and never reloaded.
     - PENDING
   * - R4
     - A reset of one side of a toggle crossing leaves a stale or lost event.
     - serious
     - A reset of either side resets both ends. A sender starts only when both ends are out
       of reset.
     - PENDING
   * - R5
     - A transmit reset in mid-traffic drops issued words while their in-flight entries
       stay, so the tag match stalls or pairs returns with the wrong expected data.
     - serious
     - A transmit reset aborts both channels with abort records and realigns the counter.
     - PENDING
   * - R6
     - The host drains about 40 MB/s, so the log fills in under 3 s and a wrapping log loses
       records without counting them. A reset of clk_sdr or clk_usb alone also loses records.
     - serious
     - A full log refuses records, every unlogged failing burst is counted, and the read
       pointer advances only when the bridge has taken a record.
     - PENDING
   * - R7
     - Reads booked at full receive rate with a return clock 100 ppm slow build an
       unbounded backlog.
     - serious
     - One spare receive slot after every 64 read returns, programmable.
     - PENDING
   * - R8
     - The bridge clock on A2 through fabric routing leaves no setup margin at 60 MHz.
     - serious
     - The ULC PLL in zero-delay feedback is always in the clk_usb path.
     - PENDING
