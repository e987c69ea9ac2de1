..
   ===========================================================================
   thread.rst
   Pattern thread datasheet
   ===========================================================================

==============
Pattern Thread
==============

1. Design
=========

A pattern thread runs a microcode program from its own block RAM and turns it
into a stream of burst requests for the issue scheduler. Each request carries
a read or write command and a device address (bank, row, column), and each
burst carries four 64-bit engine words. For a write they are the write data,
and for a read they are the data expected back. Every channel has eight
threads (id 0 to 7), so the image holds sixteen.

The thread is built from five parts in the clk_eng domain.

* The sequencer fetches and executes microcode. It holds the program counter,
  two repeat counters and the pattern pointer.
* The address sequencer is a nest of four counted loops over the bank, row
  and column fields, with a stride per loop, a wrap mask and an optional bank
  group first order.
* The data former builds the four engine words of each burst from the
  selected background, reading the pattern bank where needed.
* The burst queue holds up to four finished bursts (request and data) and
  hands them to the scheduler one at a time.
* The register block decodes the host window of section 4. Each readable
  value is loaded into a register of its own when it is read, and every such
  copy is cleared in each cycle without a read, so the response is an OR of
  these copies and the two RAM outputs. The copies share one clear because
  the flops of a half tile share their reset net, and reads come at least
  two cycles apart, which a simulation assertion checks. The settings at
  offsets 0x000 to 0x00F are kept a second time in LUT RAM for readback, cut
  to the field of their register as they are written.

The decodes that lead from a register write or an instruction into the
address sequencer's enables are made a cycle ahead and held in flops. The
CONTROL strobes are decoded from the bus on entry, as the read selects are.
The BURST, NEXT and ADDR decodes of an instruction are taken as its word is
loaded and held through EXECUTE. The data former notes a cycle ahead whether
it can take the next burst. The loop nest chooses between its base word
and a level word without the start or flush, because an init or load can
come only in IDLE or on an ADDR.

The request toward the scheduler leaves flops. req_valid is registered from
the next values of the queue counts, and req is read from the head slot one
cycle ahead of its offer. That is early enough, because the head moves only
on an acceptance and the next offer comes three cycles after it at the
earliest. Each repeat counter is cleared one cycle after the start or the
LOOP that clears it, from a flop of its own, so that neither the start
decode nor the LOOP compare reaches the reset net of the counter's flops. A
LOOP that has run its count first increments the counter as any other, and
the clear falls in the FETCH that follows, where no LOOP is compared. REPEAT
reads a counter as zero while its clear is pending.

Simulation assertions compare each flop with the decode it replaces in every
cycle, and the base select with the init and load in every cycle that writes
the nest. The request flops are compared with the count decode and the head
slot, and the repeat counters with a model that clears them in the edge of
the start or LOOP. No cycle at the ports or registers moves.

The microcode RAM (512 words of 32 bits) and the pattern bank (512 words of
32 bits) take one EBR each. They are loaded through the register port while
the thread is idle. The output register of each RAM is cleared in every cycle
without a read. The pattern word thus meets the other terms of the data former
without a multiplexer, and the host read data of both RAMs share one path.

Because the data of a burst are formed before its request is offered, the
thread always has all four words ready when the scheduler accepts it, and
the words follow on consecutive cycles with no gap.

2. Ports
========

The ports are listed in the following table. All are synchronous to clk.

========== ====== ============ ============================================
Port       Dir    Type         Function
========== ====== ============ ============================================
clk        in     logic        clk_eng
rst_n      in     logic        reset of the clk_eng domain, active low
reg_req    in     reg_req_t    register bus request
reg_rsp    out    reg_rsp_t    register bus response
start      in     logic        start the program (one-cycle pulse)
flush      in     logic        stop and discard queued bursts (pulse)
busy       out    logic        program running or bursts still queued
done       out    logic        program ended by END
req_valid  out    logic        a burst request is offered
req        out    burst_req_t  the offered request
req_ready  in     logic        the request offered in the cycle before is taken
data_valid out    logic        data holds a word of the accepted burst
data       out    eword_t      write data or expected data, zero when idle
========== ====== ============ ============================================

The parameter BASE places the register window. For thread ``id`` of a
channel it is the channel base (REG_BASE_CH0 or REG_BASE_CH1) plus
REG_OFS_THREAD plus ``id`` times 0x800. Channel 0 thus has its threads at
0x18000, 0x18800 and so on up to 0x1B800, and channel 1 at 0x28000 to
0x2B800. BASE must be a multiple of 0x800.

3. Burst Interface
==================

A request is offered with req_valid high. The scheduler accepts it in some
cycle c and registers req_ready, so req_ready is high in c+1 and takes the
request offered in c without any further condition. The thread then drives
data_valid high with word 0 in cycle c+2, word 1 in c+3, word 2 in c+4 and
word 3 in c+5. Outside these cycles data_valid is low and data is zero, so
the data of the sixteen threads can be combined with OR. req_ready is never
high in two consecutive cycles.

Once raised, req_valid stays high with the same request until its req_ready
arrives or the thread is flushed, so it is still high in c+1. It is low in
c+2 and c+3, and the next request can be offered in c+4, the cycle in which
the last word of the burst is read. Its req_ready then comes in c+5 at the
earliest, after the drain has ended, and the scheduler accepts no burst in
c+1 to c+3 anyway.

The request fields are the write flag and the device address after the bank
mapping of section 6. The address in a request and the address used by the
data backgrounds are always the same.

4. Registers
============

The registers are listed in the following table. Offsets are 32-bit word
addresses from BASE. Every access in the window is acknowledged exactly three
cycles after its request, and a write takes effect in the cycle after its
request. Unmapped offsets read as zero and ignore writes.

====== ========== ====== =========== ===========================================
Offset Name       Access Reset       Fields
====== ========== ====== =========== ===========================================
0x000  CONTROL    W      0           bit 0 start, bit 1 flush, both strobes
0x001  STATUS     R      0           bit 0 busy, bit 1 done, bit 2 fault,
                                     bits 24:16 program counter
0x002  ENTRY      RW     0           bits 8:0 first instruction of the program
0x003  MODE       RW     0           bit 0 bank group first
0x004  SEED       RW     0x7FFFFFFF  bits 30:0 PRBS seed
0x005  FILL       RW     0           bits 31:0 constant background word
0x006  WRAP       RW     0x1FFFFFF   bits 24:0 wrap mask, address packing
0x008  STRIDE0    RW     0           bits 24:0 stride of loop 0, address packing
0x009  LAST0      RW     0           bits 15:0 last index of loop 0
0x00A  STRIDE1    RW     0           loop 1, as STRIDE0
0x00B  LAST1      RW     0           loop 1, as LAST0
0x00C  STRIDE2    RW     0           loop 2, as STRIDE0
0x00D  LAST2      RW     0           loop 2, as LAST0
0x00E  STRIDE3    RW     0           loop 3, as STRIDE0
0x00F  LAST3      RW     0           loop 3, as LAST0
0x010  BURSTS     R      0           bursts accepted since the last start
0x011  INDEX01    R      0           bits 15:0 index of loop 0,
                                     bits 31:16 index of loop 1
0x012  INDEX23    R      0           bits 15:0 loop 2, bits 31:16 loop 3
0x013  REPEAT     R      0           bits 15:0 repeat counter 0,
                                     bits 31:16 repeat counter 1
0x014  ORIGIN     R      0           bits 24:0 base address, bit 31 descending
0x015  POINTER    R      0           bits 8:0 pattern pointer
0x400  MICROCODE  RW     kept        512 words, offset 0x400 + n is word n
0x600  PATTERN    RW     kept        512 words, offset 0x600 + n is word n
====== ========== ====== =========== ===========================================

While the thread is busy, every write in the window other than to CONTROL is
ignored, and reads of MICROCODE and PATTERN return zero. This keeps a
running program independent of host timing. The status and counter registers
can be read at any time.

Address fields use one packing throughout, in ADDR instructions, STRIDEn,
WRAP and ORIGIN. Bits 24:21 hold the bank, bits 20:7 the row and bits 6:0 the
column.

5. Microcode
============

5.1 Instruction Format
----------------------

Each instruction is one 32-bit word with the opcode in bits 31:28. The
instruction set is given in the following table. Bits not listed must be
zero.

====== ====== ================================================================
Opcode Name   Fields
====== ====== ================================================================
0x0    END    none
0x1    BURST  bit 27 step, bit 26 write, bit 25 invert, bits 24:21 background,
              bits 8:0 target
0x2    NEXT   bits 8:0 target
0x3    LOOP   bit 27 counter, bits 24:9 count, bits 8:0 target
0x4    JUMP   bits 8:0 target
0x5    WAIT   bits 23:0 cycles
0x6    ADDR   bit 27 descending, bits 24:0 base address
0x7    PTR    bit 27 add, bits 8:0 value
====== ====== ================================================================

5.2 Execution
-------------

On start the program counter is loaded from ENTRY, and the repeat counters,
loop indices, base address, direction and pattern pointer are cleared.
Instructions then execute one at a time, each taking three cycles or longer
if it waits. Unless an instruction says otherwise, the program counter then
advances by one, modulo 512.

* END stops the program. The thread stays busy until every queued burst has
  been accepted and its last data word driven. In the cycle after that word
  it drops busy and sets done.
* BURST queues one burst at the current address (section 6) with the given
  background (section 7), inverted when bit 25 is set, as a write when bit
  26 is set and as a read otherwise. It waits until the data former can
  take the burst, which it cannot while the queue is full. When step is
  set, it then steps the loop nest exactly as NEXT does, using the address
  of the burst before the step.
* NEXT steps the loop nest. If the nest has not completed, the program
  counter is loaded with target. If it has completed, every loop index
  returns to zero and execution falls through.
* LOOP compares repeat counter r (bit 27) with count. If they differ, the
  counter is incremented and the program counter is loaded with target. If
  they are equal, the counter returns to zero and execution falls through.
  The body between target and the LOOP thus runs count + 1 times.
* JUMP loads the program counter with target. A program that loops forever
  runs until it is flushed.
* WAIT waits until every queued burst has been accepted and its last data
  word driven, then waits the given number of further cycles.
* ADDR loads the base address, sets the direction (descending when bit 27 is
  set) and returns every loop index to zero.
* PTR loads the pattern pointer with value, or adds value to it modulo 512
  when bit 27 is set.

An opcode from 0x8 to 0xF, or a BURST with a background code from 11 to 15,
is a fault. The thread then stops as for END, queues no burst for that
instruction, and sets both done and fault.

6. Address Sequencer
====================

6.1 Loop Nest
-------------

The address sequencer has four loops, numbered 0 (innermost) to 3. Loop l
has an index i\ :sub:`l` running from 0 to LASTl, and a stride STRIDEl in the
address packing. A loop whose LASTl is zero runs once and has no effect.

Stepping the nest works like an odometer. Loop 0 is incremented if its
index is below LAST0. Otherwise it returns to zero and loop 1 is tried in the
same way, and so on. When all four indices were at their last values, all
return to zero and the nest has completed. A full pass of a nest therefore
visits (LAST0 + 1) x (LAST1 + 1) x (LAST2 + 1) x (LAST3 + 1) addresses, loop
0 fastest.

6.2 Address Formula
-------------------

The address of a burst is computed from the base address B, the indices and
the strides, field by field. Each of the three fields f (bank of 4 bits, row
of 14 bits, column of 7 bits) is computed modulo 2 to the power of its width
w, so a carry never passes from one field to the next.

::

   off(f)  = (i0*STRIDE0(f) + i1*STRIDE1(f) + i2*STRIDE2(f) + i3*STRIDE3(f)) mod 2^w
   cnt(f)  = (B(f) + off(f)) mod 2^w          ascending
   cnt(f)  = (B(f) - off(f)) mod 2^w          descending
   val(f)  = (B(f) & ~WRAP(f)) | (cnt(f) & WRAP(f))

A stride is an unsigned number in each field, so a stride of 2^w - 1 steps
that field down by one. The wrap mask keeps the fields outside it at the
base value, so a mask of 0x3F in the column field wraps the column within
the aligned block of 64 that holds the base column. With the reset mask
every field wraps over its full width.

A descending sweep visits the addresses of an ascending one in reverse when
its base is the last address of the ascending sweep and the wrap mask covers
the whole sweep. The host computes that base.

The address sequencer holds a descending nest as the complement of its
counts, because the complement of (~B(f) + off(f)) is B(f) - off(f) in every
field. One adder thus serves both directions.

6.3 Bank Mapping
----------------

The engine takes bank bits 3:2 as the bank group. With MODE bit 0 clear the
device bank is val(bank). With it set the device bank is
{val(bank)[1:0], val(bank)[3:2]}, so the low two bits of the bank count
select the group. A bank stride of 1 then visits groups 0, 1, 2 and 3 of
bank 0 before bank 1 of each group, which lets consecutive bursts use the
shorter different-group spacing.

The request and every background use the device bank, row val(row) and
column val(col).

7. Data Backgrounds
===================

7.1 Burst Bits
--------------

A burst is 256 bits, numbered j from 0 to 255. Bit j is DQ d = j mod 16 at
UI u = j / 16 (integer division). Link word w (0 to 7) is bits 32w+31 to 32w
and holds UIs 2w and 2w+1. Engine word k (0 to 3) is bits 64k+63 to 64k, so
engine word k is {link word 2k+1, link word 2k}.

7.2 Backgrounds
---------------

The background codes are given in the following table, with bit j of the
burst before inversion. In the table row and col are the device row and
column, bank is the device bank, and A is the 25-bit device address
{bank, row, col} in the address packing.

==== ============== ==========================================================
Code Name           Burst bit j, or link word w
==== ============== ==========================================================
0    SOLID          0
1    CHECKER        u[0] XOR d[0] XOR row[0]
2    ROW_STRIPE     row[0]
3    COL_STRIPE     u[0]
4    WALK_ONES      1 when d = (u + col) mod 16, else 0
5    WALK_ZEROS     0 when d = (u + col) mod 16, else 1
6    PRBS           b[j] of the burst's PRBS sequence (section 7.3)
7    ADDRESS        link word w = {w[2:0], 4'b0000, A}
8    FILL           link word w = FILL
9    PATTERN        link word w = P[(pointer + w) mod 512]
10   PATTERN_COLUMN link word w = P[{col[5:0], w[2:0]}]
==== ============== ==========================================================

P[n] is word n of the pattern bank and pointer is the pattern pointer when
the BURST executes. When the BURST has invert set, every one of the 256 bits
is complemented after the background is formed.

Every background is a function of the burst's address and of registers that
cannot change while the thread runs, except PATTERN, which also depends on
the pointer. A read therefore expects exactly the data that a write with the
same background and address wrote, whatever the order of the sweeps.

7.3 PRBS
--------

The PRBS background is PRBS31 with polynomial x^31 + x^28 + 1, seeded per
burst from its address. The seed is s = SEED XOR A, with A in bits 24:0 and
zeros above. The sequence is

::

   b[n] = s[n]                    for 0 <= n <= 30
   b[n] = b[n-3] XOR b[n-31]      for 31 <= n <= 255

and burst bit j is b[j]. Engine word k therefore holds b[64k] to b[64k+63],
and the generator advances 64 steps per engine word. When SEED bits 30:25
are all zero, the burst whose address A equals SEED bits 24:0 is all zero,
so those bits should be set.

8. Thread Control
=================

8.1 Start, Flush and Status
---------------------------

A start is the start port high for one cycle or a write of 1 to CONTROL bit
0. It is taken only while busy is low, and is ignored otherwise. A start
clears done, fault and BURSTS, initializes the sequencer as in section 5.2
and raises busy in the next cycle.

A flush is the flush port high or a write of 1 to CONTROL bit 1. It stops
the sequencer, discards every burst that is queued or being formed, drops
req_valid in the next cycle and clears done and fault. A burst accepted in
the cycle of the flush, or before it, still gets its four data words. The
ready of a burst accepted in the cycle of the flush arrives after it, so a
flush that meets an offered request keeps that request's slot for one
cycle without offering it. The burst is drained as usual if its req_ready
comes in that cycle, and the slot is freed otherwise. Busy is low from the
cycle that carries the last word of a driven burst, from the second cycle
after the flush when a kept slot is freed, or from the cycle after the
flush when no burst is being driven. A flush takes priority over a start in
the same cycle.

Busy is high while the sequencer runs or while any burst is queued, being
formed or being driven. Done is set when the program ends by END or by a
fault and is held until the next start or flush.

8.2 Counters
------------

BURSTS counts accepted requests since the last start. INDEX01, INDEX23,
REPEAT, ORIGIN and POINTER show the live state of the loop nest, the repeat
counters, the base address and the pattern pointer. STATUS shows the program
counter of the instruction being fetched or executed. While a WAIT waits, STATUS
shows the address after the WAIT.

8.3 Reset
---------

A reset of clk_eng returns every register and counter to its reset value,
drops busy, done, req_valid and data_valid, and discards the queue. It does
not clear the microcode RAM or the pattern bank, so a program loaded before
the reset can be started in the first cycle after the reset ends. Because
the configuration registers return to their reset values, such a program
runs with single-pass loops unless they are written again. The start port
and the register port take requests from the first cycle after the reset
ends. The data bus and the response data become zero on the first
clock edge in reset, so reset must span at least one clock edge, which the
reset synchronizer guarantees.

9. Rates
========

The data former produces one engine word per cycle for every background
except PATTERN and PATTERN_COLUMN, so a thread can offer one burst every
four cycles, which is the scheduler's limit. The pattern bank gives one
32-bit word per cycle, so a burst drawn from it takes eight cycles of reads,
and the next burst starts one cycle later. A thread using those backgrounds
alone offers one burst every nine cycles, and the other threads fill the
remaining slots.

The sequencer takes three cycles per instruction. A loop of one BURST with
step set therefore keeps up with the data former, while a BURST followed by
a separate NEXT takes six cycles per burst.

The first request of a program is offered six cycles after its BURST
executes. In a program that begins with a computed BURST, req_valid rises
nine cycles after the start port is sampled high.

10. Example
===========

The program in the following table runs a march test with the elements
up(w0), up(r0, w1) and down(r1) over the whole loop nest. With LAST0 = 127
and STRIDE0 = 0x0000001 it covers the 128 columns of bank 0, row 0. The
base of the descending element is the last column, 0x000007F.

======= ============ ===========================================
Address Word         Instruction
======= ============ ===========================================
0       0x6000_0000  ADDR ascending, base 0
1       0x1C00_0001  BURST write SOLID, step, target 1
2       0x1000_0000  BURST read SOLID
3       0x1E00_0002  BURST write SOLID inverted, step, target 2
4       0x6800_007F  ADDR descending, base 0x000007F
5       0x1A00_0005  BURST read SOLID inverted, step, target 5
6       0x0000_0000  END
======= ============ ===========================================
