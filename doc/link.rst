.. ============================================================================
.. link.rst
.. LVDS link datasheet
.. ============================================================================

=========
LVDS Link
=========

1. Design
=========

Each channel has one LVDS link to its pin-electronics ASIC, with eight data
pairs and a forwarded clock in each direction at 500 Mb/s a pair. The link is
geared 4:1, so one 125 MHz cycle of a link clock is one slot and carries one
32-bit word. The link unit is made of five modules.

* slot_timer (clk_eng, one instance) counts the slots that enter the engine's
  window each cycle, 25 slots in 18 engine cycles.
* tx_slot_counter (clk_tx, one instance) counts transmit slots. It is aligned
  once to the engine count after the transmit domain leaves reset and is never
  reloaded while it runs.
* link_tx (one per channel) takes slot-stamped words from the engine, releases
  each at a fixed slot count after its stamp, and serializes it on the
  ODDRX2F outputs with a forwarded clock.
* link_rx (one per channel) deserializes the return link on its own forwarded
  clock, trains the delay of every pair, finds the word boundary, parses the
  return frames and passes them to clk_eng.
* link_ctrl (clk_eng, one per channel) runs the recovery sequence, reports
  the link state to the channel engine and holds the link registers.

Both transmit links run from the one clk_tx domain and read the one slot
counter, so a word issued for slot s leaves the pins of either channel in the
same slot. Each receive link runs on its own clock (clk_rx_a or clk_rx_b).
A fault on one receive link aborts that channel only.

2. Link Words
=============

2.1 Lanes and Bit Order
-----------------------

Logical lane l carries word bits 4l+3 to 4l over four UIs. With the default
bit order UI0 carries bit 4l+3. The mapping of logical lanes to pairs and the
bit order are parameters of link_tx and link_rx, set to mirror the ASIC, and
they are applied nowhere else.

.. list-table:: Lane order parameters
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - LANE_MAP
     - 24'o76543210
     - bits 3l+2 to 3l give the pair that carries logical lane l
   * - LANE_MSB_FIRST
     - 1
     - 1 sends bit 4l+3 in UI0, 0 sends bit 4l in UI0

2.2 Transmit Words
------------------

Every transmit slot carries one of the following words. The formats of the
command, header and idle words are those of the shared package.

.. list-table:: Transmit words
   :header-rows: 1

   * - Word
     - Source
     - When
   * - command, write data, DBI
     - issue path, through the slot-stamped crossing
     - in the stamped slot
   * - TRAIN_WORD_A, TRAIN_WORD_B
     - link_tx
     - 256 slots, alternating from A, during transmit training
   * - LINK command
     - link_tx
     - in the first free slot after a request from link_ctrl
   * - IDLE_WORD
     - link_tx
     - every other slot

A LINK command is a command word with op OP_LINK, offset 0, bank 0 and the
code in bits 15 to 12 (LINK_TX_TRAIN_NEXT, LINK_RX_TRAIN_START or
LINK_RX_TRAIN_STOP). Traffic words take their slot ahead of a LINK command.

2.3 Return Frames
-----------------

The ASIC returns read frames of 11 words (header, D0 to D7, DBI, EDC) and
write-EDC frames of 2 words (header, EDC), with idle words between them. A
header is valid when its kind is KIND_HDR_READ or KIND_HDR_WEDC and its check
byte matches. Each frame reaches clk_eng as rx_entry_t entries, one per word
pair, on consecutive engine cycles or with gaps.

.. list-table:: Receive entries
   :header-rows: 1

   * - Frame
     - Entries
     - Data of entry i
   * - read
     - 5, index 0 to 4, last on index 4
     - {word 2i+1, word 2i} of D0 to D7, DBI, EDC
   * - write EDC
     - 1, index 0, last
     - {0, EDC}
   * - header check failed
     - 1, kind RXK_ERROR, index 0, last
     - 0, with the tag bits as received

A word that carries a header kind but fails its check is a damaged header.
It produces an RXK_ERROR entry, and the parser skips the rest of the frame
that its kind announces (10 words for a read, 1 for a write EDC). A frame
whose kind field is itself damaged is not seen as a frame and leaves no
entry. The engine detects it by the tag order or the return timeout.

3. Transmit Path
================

3.1 Slot Timer
--------------

Slot k of a 200 ns frame starts in engine cycle floor(18k / 25). Cycles 0, 2,
5, 7, 10, 12 and 15 of each frame therefore carry two slots and the other
eleven carry one. The slot timer presents, for every engine cycle, the first
slot of the cycle (slot_base), the number of slots (slot_n) and the first
cycle of each frame (frame_start). It starts at slot 0 when the engine leaves
reset. The 16-bit slot numbers wrap on both sides of the crossing alike.

3.2 Slot Counter Alignment
--------------------------

The engine and transmit clocks come from one 25 MHz reference, so 18 engine
cycles last exactly 25 slots. In each frame the engine sends the number of
the next frame's first slot and the level that its frame phase will take
there, through a handshake crossing. The frame phase toggles at every frame
boundary and passes to clk_tx through a two-flop synchronizer. Once the
announcement has arrived, the counter loads the announced slot plus 2 on the
matching phase edge and sets slot_ready. The 2 covers the second synchronizer
flop and the edge detector. From then on the counter adds one every clk_tx
cycle, and later announcements are ignored.

A transmit slot therefore starts between 0 and 8 ns after the engine's slot
of the same number, plus the phase of clk_tx against the reference. The
offset is fixed until the transmit domain is next reset. When the frame
boundary falls inside the setup window of the sampling flop, the count can
come out one lower, which only adds a slot of release margin. A reset of the
transmit domain realigns to the same offset unless that happens. An engine
reset restarts the slot timer in a new cycle of the 18-cycle frame and resets
the transmit domain with it, so both counts restart together.

3.3 Slot-Stamped Crossing and Release
-------------------------------------

The engine pushes tx_entry_t entries (one or two words with the slot of the
first) into a 16-entry gray-pointer FIFO, in slot order, in the cycle in
which their slot enters its window or earlier. The push port is ready only
when the slot counter is aligned and the FIFO has room. In clk_tx the head
entry is copied into a register, and its due and late flags are compared one
cycle ahead, so that the release decision starts from flops. Each link_tx takes
slot_ready through two flops of its own and folds it into the registered due
and late flags, because the shared slot counter sits far from both banks.
slot_ready rises once, well before the engine can push a word, so the extra
cycles delay no release. A word with
stamp s is released into the output register when the slot count is
s + RELEASE_DELAY, and the second word of a two-word entry follows in the
next slot.

An entry whose slot has already passed is dropped and sets the underrun flag,
which aborts the channel (section 6). Training words take precedence over
traffic, so a traffic word that falls due during transmit training is also
dropped and flagged.

3.4 Gearing and Forwarded Clock
-------------------------------

The output register feeds eight ODDRX2F, one per pair, on eclk_tx and clk_tx.
D0 is sent first. A ninth ODDRX2F sends the pattern 1010, which is the
forwarded clock at 250 MHz with an edge at every UI boundary. Its output
passes through a DELAYG of 40 taps (1 ns at 25 ps a tap), so the clock edge
arrives at the ASIC in the middle of each data UI. The gearing reset input is
the reset of the transmit divider, so the ODDRX2F and clk_tx start together.

4. Transmit Latency
===================

4.1 L_TX
--------

L_TX is the time from the start of the slot stamped on a word to the start
of its UI0 at the pins. It is a fixed number of slots for every word on both
channels, retries included, because it depends only on the slot count.

.. list-table:: Issue-to-pin latency
   :header-rows: 1

   * - Step
     - Slots
   * - stamp to release (RELEASE_DELAY)
     - 12
   * - output register
     - 1
   * - ODDRX2F takes the word on the next clk_tx edge and starts it on the
       following eclk_tx rising edge
     - 1.5
   * - L_TX
     - 14.5 (116 ns)

The loopback test measures L_TX constant and equal on both channels for every
word, through a transmit reset and an engine reset. In engine time the latency also holds
the alignment offset of section 3.2, which is fixed from one engine reset to
the next and always less than one slot plus the synchronizer setup window.

4.2 Release Margin
------------------

RELEASE_DELAY must cover the path from the push to the head register. The entry passes a
next-entry register on the way, so that the release compare starts from flops. The
scheduler pushes a word at most two engine cycles after its slot starts. The
release is set for three, so that one more register stage in the scheduler
needs no change here. The worst case is a push three cycles late with no
alignment offset.

.. list-table:: Release margin
   :header-rows: 1

   * - Step
     - Slots after the stamped slot starts
   * - push, at most three engine cycles after the slot starts
     - 4.2
   * - first clk_tx edge that samples the write pointer
     - 5
   * - pointer through the four-flop chain, entry visible to the read side
     - 8
   * - next-entry register
     - 9
   * - head register
     - 10
   * - release with RELEASE_DELAY = 12, margin
     - 12, margin 2

The loopback test records the lead of every entry from the cycle the read
side first sees it to its release, and a push later than the table allows is
seen as an underrun. RELEASE_DELAY = 12 keeps L_TX within the 0.12 us that
the round-trip budget allows.

5. Receive Path
===============

5.1 Clock Tree and Gearing
--------------------------

The forwarded clock enters on PCLKT7_0 (channel A) or PCLKT2_0 (channel B),
drives edge clock 0 of its bank through an ECLKSYNCB and is divided by two in
CLKDIV0 of its side to give clk_rx. The RTL does not choose the index. nextpnr
gives each receive clock the lowest free edge clock of its bank, and the
transmit clock uses edge clock 1 and CLKDIV1 (Clock and Reset Plan, section
2.3), so the two dividers never compete. Each data pair passes a DELAYF and an
IDDRX2F on the edge clock and clk_rx. Q0 is the oldest of the four UIs. The
ASIC sends the clock edge-aligned with its data, so the data delay places the
sampling edge in the eye.

5.2 Eye Training
----------------

Training runs in clk_rx while the ASIC sends TRAIN_WORD_A and TRAIN_WORD_B
alternately. Every lane then repeats the 8-UI pattern 1000 1110 (in UI order
with the default bit order, reversed per nibble otherwise), which matches
itself in one rotation only. All eight delay lines are swept together from
tap 0 to tap 127. At each tap the trainer waits 6 cycles and watches 16. A
pair passes at that tap when every 8-UI window it sees is a rotation of the
pattern and the rotation is the same in every even cycle. The trainer tests
this as two simpler conditions that are equivalent to it. The UIs of the pair
must repeat every 8 UIs throughout the 16 cycles, and its window of one even
cycle must be a rotation of the pattern.

Consecutive passing taps with the same rotation form a run. A change of
rotation means that the sampling point has crossed a data transition, so it
ends a run as a failing tap does. Each run is scored by its distance to the
nearest known transition. A run bounded on both sides is centred and scores
half its length. The ends of the sweep are not transitions, so a run that
touches one is placed HALF_UI_TAPS (40 taps, 1 ns) from its inner edge when
it is long enough and at the sweep end otherwise, and scores that distance.
Each pair takes the centre of its best run. Training fails when a pair's best
score is below 4 taps (100 ps). The sweep of 3.2 ns covers more than one UI,
so every pair sees at least one transition.

One scorer serves all eight pairs. After each tap it takes the pairs in turn,
one a cycle, through five pipeline stages (select, classify, run update,
candidate and best) while the next tap settles and is measured. The open run
and the best run of every pair are held in distributed RAM. A pass over the
pairs takes 13 cycles, and the next tap's measurement ends 23 cycles after
the last one, so the scoring adds no time to the sweep. After the last tap a
closing pass scores the runs that are still open.

The delay lines are then loaded to tap 0 and stepped up to their chosen taps
with one MOVE pulse every two cycles. A tap override written through the
registers replaces the sweep.

The time from the training request to done is made up as given in the
following table, in cycles of clk_rx.

.. list-table:: Eye training time
   :header-rows: 1

   * - Step
     - Cycles
   * - request and first load
     - 2
   * - sweep, 128 taps of 6 + 16 cycles and 127 steps
     - 2,943
   * - scoring of the last tap and the closing pass
     - 26
   * - placement, 128 steps of 2 cycles and the load
     - 257
   * - word alignment, 8 pairs of 23 cycles
     - 184
   * - placement of the offsets together
     - 2
   * - total
     - 3,414 (27.3 us at 125 MHz)

A training that includes the crossings of the request and of done to clk_eng
must end within 27.5 us.

5.3 Word Alignment
------------------

The last 11 UIs of every pair are kept, and four consecutive ones starting at
offset o (0 to 7) form the pair's nibble. The pairs are aligned one after
another. The UIs of the pair being aligned are copied into an 11-UI history
of its own, and after 6 cycles the trainer keeps, for 16 cycles, the offsets
whose nibble shows the A pattern in even cycles and the B pattern in odd
cycles. Exactly one offset must remain for every pair, or training fails.

The pattern repeats every 8 UIs, so each offset is known only modulo 8, and a
pair later than offset 7 would show the offset 8 UIs earlier. The offsets of
all pairs are therefore placed together after the last pair. Within a spread
of 3 UIs exactly one found offset has none of the four offsets below it
(modulo 8) taken, and it marks the earliest pairs. They keep their offset
modulo 4, and every other pair follows at its distance from them, so the
offsets lie between 0 and 6 and the 11-UI history holds every pair. The
chosen offsets correct a spread of at most 3 UIs between pairs and put UI0 of
every pair in the same slot, so the assembled word is the transmitted word. A
wider spread keeps the offsets found for each pair alone. The lane map and
bit order are then applied to form the logical word.

5.4 Frame Parser
----------------

After training, link_ctrl asks the ASIC to stop training and enables the
parser. The parser waits for 8 consecutive idle words and then reports
alignment. From then on it parses frames as in section 2.3 and writes entries
into a 16-entry gray-pointer FIFO to clk_eng. A read entry is written in the
slot after its odd word. Write-EDC and error entries are written one slot
later than that, in the second slot after their last word or damaged header.
The engine takes one entry every cycle, so the FIFO never fills while both
ends run.

5.5 Clock Presence and Restart
------------------------------

A 3-bit counter on clk_rx toggles its top bit every 4 cycles. The bit passes
to clk_eng through a two-flop synchronizer, and the clock is reported present
while the bit has changed within the last 16 engine cycles (178 ns). The
counter is cleared by the divider reset.

The edge clock and divider are restarted from clk_eng without reconfiguration
in four steps of 4 engine cycles each. STOP is raised on the ECLKSYNCB, the
CLKDIVF and IDDRX2F reset is raised, the reset is released while the edge
clock is still stopped, and STOP is released. The receive domain stays in
reset throughout and is released by link_ctrl afterwards.

6. Alignment Loss
=================

6.1 Rule
--------

The parser declares alignment lost when, outside a frame, 24 consecutive
words are neither a valid header nor an idle word, or when a damaged header
is the fourth within 256 slots. The state is held until the receive domain is
reset, no further entries are written, and the loss reaches link_ctrl as a
level.

6.2 Bound
---------

The ASIC sends a valid header or idle word at least every 11 slots (assumed),
so a correct link never approaches the gap limit. After a loss of word
alignment the bound in slots is made up as follows.

.. list-table:: Alignment-loss bound
   :header-rows: 1

   * - Part
     - Slots
   * - rest of a frame begun before the loss
     - 10
   * - up to three damaged headers, each with the frame it announces
     - 33
   * - gap limit
     - 24
   * - parser output register
     - 1
   * - bound in clk_rx slots
     - 68 (544 ns)
   * - two-flop crossing and the link_ctrl decision
     - 3 engine cycles (33 ns)

This holds as long as no misaligned word is itself a valid header or the idle
word, which for random data has a probability of 2^-11 per word. Each such
word starts the count again. The loopback test slips the return link of a
channel carrying idle words only and measures 25 slots from the first
misaligned word to the loss, the gap limit plus the output register.

Every nibble of the idle word differs from its own rotations, so a slip of any
single lane by one to three UIs changes every idle word it touches and is found
by the gap rule. A slip of all lanes by four UIs moves whole words and does not
misalign the link. Such a slip shows at the next header, whose check byte or
kind is then corrupted, and is found by the damaged-header rule.

7. Training Sequences
=====================

Transmit training is sent on one channel's lanes only and leaves clk_tx and
the other channel running. It consists of 256 slots of TRAIN_WORD_A and
TRAIN_WORD_B alternately, starting with A, followed by LINK_TX_TRAIN_NEXT.
The ASIC aligns its receiver on the training words (assumed). Receive training
is requested with LINK_RX_TRAIN_START and ended with LINK_RX_TRAIN_STOP.
Between the two, link_ctrl waits 256 engine cycles (2.8 us, above the 2.09 us
round trip) before the sweep starts.

The channel keeps refreshing the device through a recovery, so its transmit
queue must be free of traffic whenever a sequence is sent. From the cycle
link_ctrl raises sequence_valid until sequence_done toggles, link_tx holds its
ready port low and the scheduler places nothing new. The words already placed
are still pushed and taken. On the transmit side a request waits DRAIN_SLOTS
(8) slots and then until the crossing, the head register and the second-word
register are all empty, so no stamped word falls due inside a training run or
in the slot of a LINK command. The last word placed before ready falls reaches
the transmit side within about five slots of the request, inside the drain. A
word that still falls due during training is dropped and sets the underrun
flag, as before.

A transmit training run with its drain takes about 8 + 256 + 1 slots (2.1 us),
and a LINK command with its drain about 10 slots. The refreshes that fall due
in that time are postponed, and the Issue Path chapter, section 6, derives
their number.

8. Recovery
===========

8.1 Sequence
------------

link_ctrl brings the link up after an engine reset and again after every
abort. Its steps are given in the following table. The status register shows
the step number.

.. list-table:: Recovery steps
   :header-rows: 1

   * - Step
     - Name
     - Action
     - Next
   * - 0
     - HOLD
     - receive domain held in reset, restart of the clock tree requested
     - 11
   * - 11
     - START_TREE
     - wait for the restart to end, so the clock tree runs for detection
     - 1
   * - 1
     - WAIT_CLOCK
     - clock present without a break for CLOCK_WAIT cycles, or back to 0
       after 4096 cycles without a clock
     - 2
   * - 2
     - RESTART
     - restart of the edge clock and divider (section 5.5)
     - 3
   * - 3
     - RELEASE
     - receive reset released, wait for the receive domain, the slot counter
       and the clock
     - 4
   * - 4
     - TX_TRAIN
     - transmit training on this channel
     - 5
   * - 5
     - RX_REQUEST
     - LINK_RX_TRAIN_START sent
     - 6
   * - 6
     - RX_WAIT
     - 256 cycles for the ASIC to start training
     - 7
   * - 7
     - RX_TRAIN
     - eye training and word alignment, back to 0 on a failure
     - 8
   * - 8
     - RX_STOP
     - LINK_RX_TRAIN_STOP sent, parser enabled
     - 9
   * - 9
     - SYNC
     - wait for alignment, back to 0 after 1024 cycles or on a loss
     - 10
   * - 10
     - UP
     - link_up asserted
     -

From step 4 on, a lost clock or a transmit domain that is not ready returns
to step 0. In step 10 an alignment loss, an underrun, a recovery request from
the channel engine, a retrain request or a cleared enable bit also return to
step 0. The recovery takes about 34 us in simulation with a CLOCK_WAIT of 64
cycles, and 27.3 us of it is the eye training of section 5.2.

Step 7 has no timeout of its own. It ends on the trainer's done or failed
flag, and a lost clock or transmit domain still ends it at once. The limits
of steps 1 (4096 cycles) and 9 (1024 cycles) and the wait of step 6 (256
cycles) are counted within their own steps, so the length of the training
enters none of them and they are kept as they are.

8.2 Abort Causes
----------------

When link_up falls, link_ctrl records the cause and holds it until the next
drop, so the channel engine can read it when it writes its abort record. The
causes are clock_lost, align_lost and tx_underrun on the ports, and a
recovery request or a transmit domain loss in the status register.

9. Resets
=========

Each domain has its own active-low reset, asserted asynchronously and
released through a reset synchronizer. The effect of a reset of each domain
alone is given in the following table.

.. list-table:: Reset of one domain
   :header-rows: 1

   * - Domain
     - Effect on the link
   * - clk_eng
     - the slot timer, link_ctrl and the engine ends of all crossings
       restart. The transmit domain is reset with it and realigns, the
       receive domains are held in reset by link_ctrl, and both links run the
       recovery sequence.
   * - clk_tx
     - words in the transmit crossings are lost, the slot counter realigns,
       and push is refused until it has. Both channels see their transmit
       domain drop, abort and recover.
   * - clk_rx_a or clk_rx_b
     - this reset is driven only by link_ctrl, during recovery. Entries in
       the receive crossing are lost, and that channel alone recovers.

The crossings clear their running end synchronously. Neither push nor the
register port accepts a transfer while the logic behind it is in reset.

10. Registers
=============

The link registers sit at the channel base plus 0x100 (word addresses). Every
register answers one cycle after the request. Unmapped addresses in the
window read 0. The registers are listed in the following table.

.. list-table:: Link registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - STATUS
     - R
     - 0
     - bit 0 link_up, 1 clock present, 2 receive domain ready, 3 transmit
       ready, 4 trained, 5 aligned, 6 to 11 cause of the last drop (clock,
       alignment, underrun, request, training failed, transmit domain), 19 to
       16 recovery step
   * - 0x01
     - CONTROL
     - R/W
     - 0x1
     - bit 0 enable, bit 1 retrain (write 1, reads 0), bit 2 tap override
   * - 0x02
     - CLOCK_WAIT
     - R/W
     - 900
     - engine cycles the clock must be present before the restart (10 us)
   * - 0x03
     - TAPS_LOW
     - R
     - 0
     - trained taps of pairs 0 to 3, 7 bits in each byte
   * - 0x04
     - TAPS_HIGH
     - R
     - 0
     - trained taps of pairs 4 to 7
   * - 0x05
     - OVERRIDE_LOW
     - R/W
     - 0
     - override taps of pairs 0 to 3, used at the next training when enabled
   * - 0x06
     - OVERRIDE_HIGH
     - R/W
     - 0
     - override taps of pairs 4 to 7
   * - 0x07
     - OFFSETS
     - R
     - 0
     - word offset of pair p in bits 4p+2 to 4p
   * - 0x08
     - HEADER_ERRORS
     - R, write clears
     - 0
     - damaged headers, saturating at 65535
   * - 0x09
     - ALIGN_LOSSES
     - R, write clears
     - 0
     - drops for alignment loss
   * - 0x0A
     - CLOCK_LOSSES
     - R, write clears
     - 0
     - lost clocks, during recovery too
   * - 0x0B
     - UNDERRUNS
     - R, write clears
     - 0
     - drops for a transmit underrun
   * - 0x0C
     - TRAIN_FAILURES
     - R, write clears
     - 0
     - failed eye trainings and synchronizations
   * - 0x0D
     - RECOVERIES
     - R, write clears
     - 0
     - times link_up rose

11. Ports
=========

11.1 Transmit
-------------

The ports of link_tx are given in the following table. The engine-side
signals are synchronous to clk_eng, the others to clk_tx unless noted.

.. list-table:: link_tx ports
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - push, entry, ready
     - in, in, out
     - slot-stamped entry, taken when push and ready are high
   * - tx_ready
     - out
     - slot counter aligned (synchronized)
   * - sequence_valid, sequence_code, sequence_ready
     - in, in, out
     - training or LINK command request from link_ctrl
   * - sequence_done
     - out
     - toggles when a requested sequence has been sent
   * - underrun
     - out
     - a word was dropped late, cleared by the next transmit training
   * - clk_tx, rst_tx_n, eclk_tx, gearing_reset
     - in
     - transmit clocks, reset and the ODDRX2F reset
   * - slot_count, slot_ready
     - in
     - from tx_slot_counter
   * - tx_data, tx_clk
     - out
     - pins (LVDS25)

11.2 Receive and Control
------------------------

link_rx takes the pins rx_data and rx_clk and gives the engine rx_valid and
rx_entry in clk_eng. Every other port of link_rx connects to link_ctrl by the
same name, and link_ctrl's remaining ports are given in the following table.

.. list-table:: link_ctrl ports to the channel engine
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - reg_req, reg_rsp
     - in, out
     - register bus, window BASE to BASE + 0xFF
   * - recover
     - in
     - pulse that drops the link and runs the recovery (return timeout)
   * - link_up
     - out
     - the channel may issue
   * - clock_lost, align_lost, tx_underrun
     - out
     - cause of the last drop

12. Implementation
==================

Out of context, with the I/O primitives cut out and their nets made ports
because nextpnr cannot place them without pads, link_tx reaches 175 MHz on
clk_tx and link_rx 203 MHz on clk_rx on the committed seed, against 167 MHz,
and both meet it on three further seeds. The engine sides are timed at
120 MHz. After packing, link_tx takes 456 logic cells and 308 flops, and
link_rx 1,162 logic cells and 1,161 flops. The two together take 1,618 logic
cells against the requirements' estimate of 1,500 LUTs for a whole link, and
link_ctrl adds about 525 LUT4. Both crossings are 16 entries deep in
distributed RAM, and the trainer keeps its run and best records in seven more
RAM blocks, so the link uses no EBR. The figures are in the out-of-context run
record.

Each pair keeps only a 4-bit period check for the sweep, its alignment mux
and an equality compare for the placement. The run bookkeeping and the word
alignment search are shared by the pairs.

13. Verification
================

The loopback test (tb_link_loopback) connects link_tx and link_rx of
both channels through the ECP5 primitive models to an ASIC echo of its own.
The echo aligns on the transmit training words, records every traffic word,
answers the LINK commands and returns the words in read and write-EDC frames
with per-pair skew up to 0.7 ns. Channel A uses LSB-first order and channel B
MSB-first, with a non-default lane map in each direction. Its return clock is
200 ppm slow on channel A.

The test checks every traffic word bit-exact at the pins and every entry
against what the echo sent. It checks L_TX constant and equal on both
channels, the alignment offset constant across a transmit reset, and a
release margin of at least one slot. It runs, in order, bring-up, a single
damaged header, a clock stop on channel A while B runs on, a one-UI slip with
the 25-slot detection, four damaged headers, an underrun on channel B, a
receive reset through a retrain with tap override, a transmit reset and an
engine reset, each in mid-traffic with an access in the first cycle after
release. It was seen to fail on copies with a wrong bit order, a gap limit of
31, a shortened failure window, a misaligned slot counter, a reload of the
counter, a wrong receive lane map and a disabled clock or underrun drop.

After bring-up and again at the end, every trained tap must place the
sampling point within 50 ps of the middle of the modelled eye, and the longest
eye training of each channel must end within the 27.5 us of section 5.2.
Alongside the loopback, a second trainer is fed eyes drawn at random through
a delay line model. Seven trials of eight pairs draw failing and passing
segments of 1 to 60 taps with a new rotation in each passing segment, and the
trained taps must equal the centres that the rules of section 5.2 give. An
eighth trial draws only short segments and must fail for an eye below
4 taps. The loopback eyes alone never give a run bounded by two edges or one
that reaches the last tap, because in simulation the delay line model passes
no UI once its own delay exceeds one UI (80 taps). The drawn eyes cover both. The test was seen to fail on a
copy whose scorer skips the last pair, on one that centres a bounded run at
its far end, on one that ignores the eye margin, and on the previous trainer,
which took 28.9 us.

The word skew test (link_word_skew) runs the same testbench with the return
pairs of both channels skewed by whole UIs at one sub-UI phase (0.3 ns). Four
patterns are used: the odd pairs 1, 2 or 3 UIs behind the even pairs, and a
spread of 0 to 3 UIs over all eight pairs. Each pattern is trained 18 times.
The retrain request is placed at nine points, four engine cycles apart, after
a 400 ns boundary at which the engine clock and the ASIC's training pattern
repeat, and in half of the trainings every pair is shifted by one more UI.
The earliest pair's offset therefore takes every value 0 to 7. The testbench
takes the place of the training pattern at the earliest pair on the even
receive cycles, and the test fails unless all eight places are reached for
every pattern on both channels. After each training the links carry return
frames for 3 us. The trained offsets must differ by the skew modulo 8, at
least 8 frames must arrive with every entry as the echo sent it, and the link
must not drop. A skew that combines whole and fractional UIs is not covered.

The test does not cover real silicon delays, jitter, or the ASIC's own
transmit alignment, which it models. It runs in Verilator only.
