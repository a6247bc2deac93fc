Gunnison-PIC interface
======================

This document gives what is seen at the ports and registers of ``pic_top``
and ``pic_engine``, fully enough to build a testbench from. The processing
behind the ports, with every arithmetic width, is in the Gunnison-PIC
specification.

Every valid/ready port transfers a word in a cycle where both are high.
Once valid is high the word is held until it is taken. Ready may depend on
nothing but the block's own state. Reset levels are low.

Top ports
---------

Budgets are for the ``func`` mode. Inputs are driven by ``sg13g2_buf_4``,
outputs carry 10 fF on RAKE ports and 20 fF elsewhere.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 138.24 MHz
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, low for at least four ``pclk`` periods
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - scan shift enable and test mode, low in ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9 each
     -
     - chains 0 to 7 on ``clk``, chain 8 on ``pclk``
   * - ``fe_valid``, ``fe_first``
     - in
     - 1 each
     - ``clk``
     - front-end chip valid, first chip of a window
   * - ``fe_window``
     - in
     - 4
     - ``clk``
     - window number, read with ``fe_first``
   * - ``fe_data``
     - in
     - 64
     - ``clk``
     - one chip, four samples
   * - ``fe_ready``
     - out
     - 1
     - ``clk``
     - chip accepted
   * - ``rake_fin_valid``, ``rake_fin_first``
     - in
     - 1 each
     - ``clk``
     - RAKE list word valid, list header
   * - ``rake_fin_data``
     - in
     - 64
     - ``clk``
     - list word
   * - ``rake_fin_ready``
     - out
     - 1
     - ``clk``
     - list word accepted
   * - ``rake_res_valid``, ``rake_res_first``
     - out
     - 1 each
     - ``clk``
     - residual chip valid, chip 0 of a window
   * - ``rake_res_data``
     - out
     - 64
     - ``clk``
     - residual chip, four samples
   * - ``rake_res_ready``
     - in
     - 1
     - ``clk``
     - secondary RAKE takes the chip
   * - ``dec_valid``, ``dec_last``
     - out
     - 1 each
     - ``clk``
     - final symbol valid, last symbol of the window
   * - ``dec_data``
     - out
     - 32
     - ``clk``
     - final symbol
   * - ``dec_ready``
     - in
     - 1
     - ``clk``
     - decoder takes the symbol
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB control
   * - ``apb_paddr``, ``apb_pwdata``
     - in
     - 12, 32
     - ``pclk``
     - byte address, write data
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - ``pclk``
     - read data, ready, error

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - edge
     - input delay
     - output delay
   * - ``fe_*``
     - west, south end
     - 3.9 ns
     - 3.9 ns
   * - ``rake_fin_*``
     - notch south edge, by the inside corner
     - 2.6 ns
     - 2.6 ns
   * - ``rake_res_*``
     - notch west edge, by the inside corner
     - 2.6 ns
     - 2.6 ns
   * - ``dec_*``
     - south
     - 3.3 ns
     - 3.3 ns
   * - ``apb_*``
     - south
     - 8 ns on ``pclk``
     - 8 ns on ``pclk``
   * - clocks, resets, scan
     - south
     - resets asynchronous, scan budgets in ``shift``
     -

Sample words
------------

``fe_data`` and ``rake_res_data`` carry one chip: sample s (s = 2 x
antenna + phase) in bits 16s + 15 to 16s, with I in the low byte and Q in
the high byte, both 8-bit signed.

Front-end port
--------------

A window is 512 chips, chip 0 marked by ``fe_first`` with its number on
``fe_window``. ``fe_first`` is read only where a window is due to start. A
chip without it there is dropped and counted in ``ERRORS``; a ``fe_first``
inside a window is ignored. ``fe_ready`` is high at most once in 32 cycles,
in the cycle that feeds a stream slot, and stays low while the bank buffer
for the next chip is still needed by a window in process.

RAKE list port
--------------

A list gives one window's fingers and first-pass symbols, in this order:

#. the header, with ``rake_fin_first`` high: bits 3:0 window number, bits
   9:4 user count N (0 to 32, where a list with N = 0 is the
   header alone), other bits zero;
#. for each user u from 0 to N - 1, its four finger words (finger 0 to 3),
   then ceil(S_u / 4) symbol words.

.. list-table:: Finger word
   :header-rows: 1

   * - bits
     - field
   * - 0
     - enable
   * - 2:1
     - sample index s
   * - 10:3
     - delay d, chips
   * - 18:11
     - channel estimate h, I (8-bit signed)
   * - 26:19
     - channel estimate h, Q
   * - 63:27
     - zero

A symbol word holds four consecutive window symbols of the user, symbol r
in bits 16r + 15 to 16r (I low byte, Q high byte). The unused symbols of a
user's last word are zero. S_u follows from the finger words, the user
table and the window number as the specification gives it, so the core
reads one user-table entry per user while the list loads and holds
``rake_fin_ready`` low for a few cycles after each user's fourth finger.

A list is taken for the oldest accepted front-end window that has no list
yet. ``rake_fin_first`` is read only where a list is due to start, and a
word with it inside a list is read as a list word. Between lists
``rake_fin_ready`` is low for any word while no window waits. Once a window
waits, a word there other than a header is read and discarded without a
count, so the rest of a list cut by a core reset is dropped uncounted. A
header whose number is not that window's starts a list that is read and
dropped up to the next header, and counted in ``ERRORS``. A list is loaded
into finger-table set w mod 2 and symbol store w mod 2, and
``rake_fin_ready`` stays low while window w - 2 still uses them
(processing, or the decoder drain of its store). A list that breaks a
capacity rule is still processed and counted in ``ERRORS`` (specification,
Capacity rules). The user-table set that ``CONTROL`` names when the header
is taken is the one used for the whole window.

Residual port
-------------

The residual of window w leaves as 512 chips in chip order while window w +
2 is loaded, chip 0 marked by ``rake_res_first``. Nothing leaves for the
two windows after a core reset, whose buffers hold no processed window. When
``rake_res_ready`` stays low the stream stops, and so does ``fe_ready``.

Decoder port
------------

.. list-table:: ``dec_data``
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - I, 8-bit signed
   * - 15:8
     - Q, 8-bit signed
   * - 20:16
     - user
   * - 31:21
     - frame symbol number

After processing of window w finishes, its symbols leave in store order,
the last one with ``dec_last``. Users leave in ascending order, and each
user's symbols in ascending frame order, the carried symbols that the window
completes without seeing them first. End-cut symbols and symbols that window
w - 1 sent are left out (specification, Combiner arithmetic). A window that
sends no symbol sends nothing.

APB registers
-------------

APB is the AMBA 3 protocol with wait states and PSLVERR. Addresses are byte
addresses of 32-bit registers. Reads of ``ID`` and ``STATUS``, writes of
``USER_LO`` and reads of ``USER_HI`` that return the kept word (User table)
are answered in the ``pclk`` domain. They complete without PSLVERR, also
while the core is in reset. The other registers are reached in the core
domain through a request and acknowledge handshake, so an access to them
takes several ``pclk`` cycles. The slave takes the access from
``apb_psel`` in its setup phase and raises ``apb_pready`` from a register,
at the earliest in the access phase, so ``apb_penable`` is not needed by
the logic and is only checked by an assertion in simulation.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x50494301
     - block identifier
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - bit 0 core ready (seen from APB)
   * - 0x010
     - ``CONTROL``
     - RW
     - 0
     - bit 0 user-table set for the next list; reads also give bit 8, the set of the window in process, or with none in process that of the last window processed (0 until the first window after a core reset)
   * - 0x014
     - ``STAGE1_WEIGHT``
     - RW
     - 128
     - bits 7:0 w1
   * - 0x018
     - ``TANH_SHIFT``
     - RW
     - 8
     - bits 3:0 TS
   * - 0x01C
     - ``OUT_SHIFT``
     - RW
     - 6
     - bits 3:0 OS
   * - 0x020
     - ``Z_SHIFT``
     - RW
     - 6
     - bits 3:0 ZS
   * - 0x040 + 4i
     - ``WEIGHT[i]``
     - RW
     - 128
     - bits 7:0 w2 for energy index i, i = 0 to 15
   * - 0x080
     - ``WINDOWS``
     - RO
     - 0
     - bits 15:0 windows processed, wraps
   * - 0x084
     - ``TURNAROUND``
     - RO
     - 0
     - bits 7:0 last stage turnaround, bits 15:8 largest since reset, in cycles
   * - 0x088
     - ``WINDOW_CYCLES``
     - RO
     - 0
     - bits 15:0 cycles from start to end of processing of the last window
   * - 0x08C
     - ``ERRORS``
     - RO
     - 0
     - bits 15:0 carry misses, 23:16 dropped lists (wrong window number or a broken capacity rule), 31:24 dropped front-end chips, each saturating
   * - 0x800 + 8e
     - ``USER_LO[e]``
     - RW
     - none
     - user-table entry e (0 to 63) bits 31:0
   * - 0x804 + 8e
     - ``USER_HI[e]``
     - RW
     - none
     - user-table entry e bits 63:32

Unlisted addresses and writes to read-only registers complete with PSLVERR
and change nothing. Reserved bits read as zero.

The weight registers (``STAGE1_WEIGHT``, ``TANH_SHIFT``, ``OUT_SHIFT``,
``Z_SHIFT``, ``WEIGHT``) are staged. Processing of each window copies the
staged values into the values in use in its first cycle, so a write never
changes a window in process. A write that the core performs in that same
cycle applies from the next window. Reads return the staged values.

``TURNAROUND`` counts from the cycle in which the last D1 partial sum
leaves an engine's output register to the cycle in which the last soft
symbol of the first R2 user is in every engine's input register. A window
with no user leaves ``TURNAROUND`` as it was and sets ``WINDOW_CYCLES`` to
1.

User table
----------

Entry e is user e mod 32 of set e / 32.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 23:0
     - scrambling code number n
   * - 25:24
     - SF: 0 for 64, 1 for 128, 2 for 256 (3 is not accepted)
   * - 31:26
     - zero
   * - 39:32
     - OVSF code number, below SF
   * - 55:40
     - frame offset T_u, 0 to 38,399 chips
   * - 63:56
     - zero

A write of ``USER_LO[e]`` only holds the word on the APB side, whether or
not the set is in use. A write of ``USER_HI[e]`` writes the whole 64-bit
entry, with the low word last written to any ``USER_LO``. When the set is
in use this write completes with PSLVERR and changes nothing. A set is in
use while ``CONTROL`` names it for the next list, or while a window whose
list took it has not finished processing. Software therefore writes whole
entries into the other set and then switches ``CONTROL``. A user whose
entry changes between two windows starts without the edge symbols of the
window before, and its start-cut symbols count as carry misses
(specification, Combiner arithmetic).

A read of ``USER_LO[e]`` reads the entry from the table and keeps its high
word. Reads of ``USER_HI[e]`` return the kept word until the next read of
a ``USER_LO``, even when the entry is written in between, so an entry read
low word first is never torn. With no kept word of entry e, a read of
``USER_HI[e]`` reads the entry from the table. Reads are never refused for
a set in use.

The held ``USER_LO`` word stays through ``presetn`` and through a core
reset. The kept high word stays through a core reset but not through
``presetn``, after which the next ``USER_HI`` read reads the entry.

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - stream slot and pass read in one engine
     - never together: a slot is a bubble in every engine; the stream reads port A in the slot and writes port B three cycles after that read, in the bubble's write stage, in the other buffer
   * - read and write of one bank address
     - never in one cycle; a residual update lands 3 cycles after its read is launched and the next finger reads the chip at least 32 cycles later
   * - APB access and core use of the user table
     - the core's reads go first; the APB access waits a few cycles; a ``USER_HI`` write to a set in use is refused
   * - APB write and weights in use
     - staged; applies from the next window start after the write
   * - RAKE list and finger table or store in use
     - the list waits, ``rake_fin_ready`` low, until window w - 2 has released set and store
   * - decoder drain and the next list
     - the list of window w + 2 waits for the drain of window w
   * - ``rst_n`` during an APB access
     - PSLVERR, and a write may have taken effect, except for the accesses answered in the ``pclk`` domain (``ID``, ``STATUS``, a ``USER_LO`` write, a ``USER_HI`` read of the kept word)
   * - ``rst_n`` during a front-end window or list
     - both are lost; front end resynchronises on ``fe_first``, lists on the window number
   * - ``presetn`` during an APB access
     - the access ends; the core completes or drops it; the next access waits for the core

Engine ports
------------

Every engine input is registered at the port, and every output comes from
a register. ``engine_id`` is tied at the top. Cycle numbers below count the
engine's port cycles.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - core clock, core reset (synchronised inside)
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan shift, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - scan chains
   * - ``engine_id``
     - in
     - 2
     - engine number e
   * - ``stm_slot``
     - in
     - 1
     - stream slot, exactly one cycle in 32
   * - ``stm_write``, ``stm_buffer``, ``stm_chip``
     - in
     - 1, 1, 7
     - with ``stm_slot``: a chip for this engine, its buffer and segment chip
   * - ``stm_data``
     - in
     - 64
     - the chip's new samples
   * - ``stm_res_valid``, ``stm_res_data``
     - out
     - 1, 64
     - old residual of the chip, 5 cycles after the slot
   * - ``cmd_valid``, ``cmd_data``
     - in
     - 1, 64
     - command beat, bits 63:60 the operation
   * - ``prt_started``
     - out
     - 1
     - a finger issued its first read
   * - ``prt_valid``, ``prt_data``
     - out
     - 1, 64
     - partial sum or energy (bits 63:62 the kind), zero while ``prt_valid`` is low

Sample s of segment chip j in buffer b is held in bank (j + s) mod 4 at
address {b, j}. A stream chip reads and writes all four banks at one
address.

.. list-table:: Command beats
   :header-rows: 1

   * - op
     - beat
     - fields
   * - 1
     - ``WINDOW``
     - bit 0 buffer for pass accesses
   * - 2
     - ``USER``
     - bits 1:0 pass (0 R1, 1 D1, 2 R2, 3 D2), 4:2 n_e, 9:5 user
   * - 3
     - ``SYMBOL``
     - bits 2:0 local index, 11:3 amplitude I, 20:12 amplitude Q (9-bit signed)
   * - 4
     - ``FINGER0``
     - bit 0 enable, 1 last R1 finger of its sample index, 3:2 s, 12:4 psi, 20:13 h I, 28:21 h Q, 30:29 SF code, 38:31 OVSF number, 39 code wraps, 46:40 segment chip of the wrap
   * - 5
     - ``FINGER1``
     - bits 24:0 X(q_s), 49:25 Y(q_s)
   * - 6
     - ``FINGER2``
     - bits 23:0 scrambling code number n

The top sends the same beat sequence to all four engines in the same
cycles, so the engines stay in lockstep. For each user and pass it sends
``USER``, five ``SYMBOL`` beats (local 0 to 4, those at n_e and above
zero), then for each finger ``FINGER0``, ``FINGER1``, ``FINGER2``. A window
begins with ``WINDOW``. The ``USER`` beat of the next user follows only
after the ``FINGER2`` beat of the current user's fourth finger, because a
finger takes its user's amplitudes at its ``FINGER0`` beat, and a finger's
``FINGER0`` only after ``prt_started`` of the finger before it. A finger
starts in the first cycle that is not a slot after its ``FINGER2`` beat
and its user's symbols are in, and after the finger before it has issued
its last read.

.. list-table:: Partial-sum port
   :header-rows: 1

   * - kind
     - fields
   * - 1, partial sum
     - bits 61:59 local index, 47:24 Z Q, 23:0 Z I (24-bit signed)
   * - 2, energy
     - bits 22:0 energy of one finger

In D passes the partial sums of a user leave in n_e consecutive cycles,
local index ascending, at most 12 cycles after the user's fourth finger
issued its last read. Engines in lockstep send local index i in the same
cycle. In R1 an energy word leaves at most 12 cycles after
each finger marked last of its sample index issued its last read.
