Gunnison-PIC specification
==========================

Gunnison-PIC is a two-stage soft partial interference canceller for a WCDMA
uplink receiver. For every 512-chip window it takes two antennas at two
samples per chip, together with the RAKE receiver's finger list and
first-pass symbols, cancels the regenerated signal of every user twice, and
returns the cleaned residual to the secondary RAKE and the final soft
symbols to the decoder.

The block is built on IHP SG13G2 at 138.24 MHz as a top level (``pic_top``)
that holds four copies of one hardened engine (``pic_engine``, instances
``u_engine0`` to ``u_engine3``). Each engine owns a 128-chip segment of the
window. The top holds the combiner, the scheduler, the tables and the ports.

The port formats, messages and registers are given in the Gunnison-PIC
interface description. This document gives the processing, every arithmetic
width, rounding and saturation, the capacity rules, the resets, the
floorplan and the clocking. The reference model follows it bit for bit.

Sizes and names
---------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - window
     - 512 chips, 2 antennas, 2 samples a chip (sample index s = 2 x antenna + phase)
   * - segment
     - 128 chips, chip j of the window belongs to engine j / 128
   * - lanes
     - ``LANES`` in ``pic_pkg``, 4 (2 is also accepted by the RTL, 3 is not because 128 is not a multiple of 3)
   * - users
     - at most 8 x ``LANES`` (32), each with exactly 4 finger entries
   * - spreading factor
     - 64, 128 or 256
   * - finger delay
     - 0 to 255 chips
   * - delay spread of a user
     - at most 127 chips (largest minus smallest delay of its enabled fingers)
   * - frame
     - 38,400 chips (75 windows)
   * - core clock ``clk``
     - 138.24 MHz, 7.2338 ns, 36 clocks a chip, 18,432 cycles a window
   * - APB clock ``pclk``
     - 50 MHz, asynchronous to ``clk``
   * - modes
     - ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift`` (both 1, both clocks at 25 MHz)

Window schedule
---------------

The banks of every engine are double-buffered by window. Window number w
(counted from 0 at the first window accepted after a core reset) is held in
buffer w mod 2. While window w is processed in its buffer, window w + 1 is
loaded into the other one, and that load reads out the residual of window
w - 1 chip by chip. The residual therefore leaves two windows after its
samples arrived.

Processing of a window is four passes. Each pass takes every finger of
every user, users in a fixed order and the four fingers of a user in order
0 to 3.

.. list-table::
   :header-rows: 1

   * - pass
     - user order
     - engine amplitude A
     - work in the engines
   * - R1
     - 0 to N-1
     - a1
     - subtract the stage-1 regeneration, sum residual energy
   * - D1
     - 0 to N-1
     - a1
     - despread the residual with the stage-1 signal added back
   * - R2
     - N-1 down to 0
     - a2 - a1
     - subtract the change of regeneration
   * - D2
     - N-1 down to 0
     - a2
     - despread the residual with the stage-2 signal added back

The stage-2 passes run the users in descending order, so the first user of
R2 is the last user of D1. Its soft symbols are formed last, and the gap
between D1 and R2 is the stage turnaround: from the last partial sum of D1
leaving an engine to the last soft symbol of the first R2 user at every
engine input. It must be at most 12 cycles. All other users of a pass find
their symbols ready in the symbol store.

In every pass a finger takes 128 / ``LANES`` chip groups in every engine at
once, one group a cycle, so the four engines run in lockstep. One cycle in
every 32 is a stream slot in every engine. No pass read is issued in a
slot, so a pass of F fingers lasts F x 128 / ``LANES`` x 32 / 31 cycles,
rounded up to whole slots.

At capacity (N = 32, ``LANES`` = 4) the four passes take 4 x 128 x 32 =
16,384 pass cycles, which the slots stretch to 16,913. The fixed costs are
the scheduler's start of the first user (27 cycles, set by filling the first
user's 11 symbols), the gap between D1 and R2 (27 cycles: the engine's
partial-sum latency of 9, the arrival of five sums and the 13 cycles of the
combiner and the first R2 descriptor), and the final combine of the last
D2 user with its three leading slots and the registers after the carry add
and the saturation (15 cycles). With up to 17 cycles lost where a slot falls
on a pass change, a window needs at most 16,999 cycles of the 18,432
allowed, which leaves 1,433 cycles (8%).

The stream needs 512 slots a window out of 576, so the load of a window
never holds processing while the front end and the secondary RAKE keep up.

Processing of window w starts when all 512 chips of window w are in the
banks, its finger list and symbols are in the tables, and processing of
window w - 1 has finished. The load of window w + 2 starts only when
processing of window w has finished and its decoder drain has released the
symbol store.

Codes
-----

The long scrambling code is the uplink code of 3GPP TS 25.213, *Spreading
and modulation (FDD)*, section 4.3.2.2. User u has scrambling code number
n_u (24 bits), its x sequence starts as x(0..23) = n_u bit 0 to bit 23 and
x(24) = 1, and y starts as all ones.

.. code-block:: text

   x(i+25) = x(i+3) xor x(i)
   y(i+25) = y(i+3) xor y(i+2) xor y(i+1) xor y(i)

The code state at chip position q is the pair of 25-bit words X(q) and
Y(q), with bit b of X(q) equal to x(q+b) (likewise Y). From the state:

.. code-block:: text

   c1(q) = X0 xor Y0
   c2(q) = X4 xor X7 xor X18 xor Y4 xor Y6 xor Y17
   x(q-1) = X24 xor X2            y(q-1) = Y24 xor Y2 xor Y1 xor Y0

c2 is the sequence shifted by 16,777,232 chips, as the standard defines it
(the model checks the taps against the shift). The code restarts from the
seed state at every frame, so position q is taken modulo 38,400 and the
state at q is the seed advanced by q steps.

For each chip, two signs are formed (each bit b gives the sign 1 - 2b):

.. code-block:: text

   g(q) = sign(c1(q)) x ovsf(q)                       real part sign
   v(q) = (-1)^q x sign(c2(2 x floor(q / 2)))         quadrature sign

so that the complex code with its channelisation code is g(q) x (1 + j
v(q)). For odd q, c2 of q - 1 is needed, which comes from x(q-1) and
y(q-1) above.

The channelisation code is the OVSF code of TS 25.213 section 4.3.1, code
number k of spreading factor SF = 2^m. At chip position p = q mod SF it is
(-1)^popcount(k AND bitrev_m(p)), where bitrev_m reverses the m low bits.

Each user is one physical channel with one OVSF code and complex symbols
(one bit on I and one on Q). The DPCCH is not modelled separately.

Window symbols
--------------

The frame position of the first window chip for user u is q0 = (512 x (w
mod 75) + T_u) mod 38,400, where T_u is the user's frame offset from the
user table. A finger with delay d sees window chip j at code position q = q0
+ j - d, so its chips lie d chips behind.

Let dmin and dmax be the smallest and largest delay of the user's enabled
fingers, and let a = q0 - dmax (an ordinary integer, possibly negative).

.. code-block:: text

   b   = floor(a / SF)                      frame symbol of window symbol 0
   o   = a - SF x b + dmax                  symbol offset, dmax <= o < dmax + SF
   k(j, d) = floor((o + j - d) / SF)        window symbol of window chip j
   S   = floor((o + 511 - dmin) / SF) + 1   window symbols of the user

Window symbol k has frame symbol number (b + k) mod (38,400 / SF). It is
*start-cut* when k x SF < o - dmin (a finger saw some of its chips in the
previous window) and *end-cut* when k x SF + SF - 1 + dmax - o > 511 (some
chips fall in the next window). No symbol is both.

For engine e the user's symbols are

.. code-block:: text

   k_first(e) = floor((o + 128 e - dmax) / SF)
   k_last(e)  = floor((o + 128 e + 127 - dmin) / SF)
   n_e        = k_last(e) - k_first(e) + 1          1 <= n_e <= 5

and finger f (delay d_f) in engine e has the offset psi = o + 128 e - d_f -
SF x k_first(e). Segment chip i (0 to 127) of that finger belongs to local
symbol floor((psi + i) / SF) and has OVSF position (psi + i) mod SF.

The finger's code starts at q_s = (q0 + 128 e - d_f) mod 38,400. If q_s >
38,400 - 128, the code wraps at segment chip 38,400 - q_s and continues from
the seed state.

Amplitudes and weights
----------------------

Symbols and weights are integers. rnd(x, n) is floor((x + 2^(n-1)) / 2^n),
an arithmetic shift right by n with rounding half up. sat(x, n) clamps x to
the n-bit signed range, -2^(n-1) to 2^(n-1) - 1. Complex operations act on I
and Q alike.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - formula
   * - first-pass symbol s1
     - 8-bit signed I and Q
     - from the RAKE
   * - stage-1 weight w1
     - 8-bit unsigned, 128 is 1.0
     - register ``STAGE1_WEIGHT``
   * - a1
     - 9-bit signed
     - rnd(w1 x s1, 7)
   * - stage-2 weight w2
     - 8-bit unsigned
     - ``WEIGHT[idx]``, idx from the residual energy
   * - soft symbol s2
     - 8-bit signed, -127 to 127
     - tanh decision of D1
   * - a2
     - 9-bit signed
     - rnd(w2 x s2, 7)
   * - R2 amplitude
     - 9-bit signed
     - sat(a2 - a1, 9)

Engine arithmetic
-----------------

Residual samples e are 8-bit signed I and Q. The channel estimate h of a
finger is 8-bit signed I and Q. For each local symbol i the engine forms,
once a finger,

.. code-block:: text

   p(i) = rnd(h x A(i), 7)            11-bit signed I and Q
   pI = rnd(hI AI - hQ AQ, 7)         pQ = rnd(hI AQ + hQ AI, 7)

For every chip of an R pass, with g and v of the chip:

.. code-block:: text

   xI = g (pI - v pQ)                 xQ = g (pQ + v pI)
   e' = sat(e - x, 8)                 written back to the bank

For every chip of a D pass:

.. code-block:: text

   dI = g (eI + v eQ) + 2 pI          dQ = g (eQ - v eI) + 2 pQ
   Y(i) = sum of d over the chips of local symbol i      20-bit signed

The term 2p adds the user's own regenerated signal back before the
decision, because the residual no longer contains it. At the end of every
finger of a D pass,

.. code-block:: text

   W(i)  = rnd(conj(h) x Y(i), 8)
   WI = rnd(hI YI + hQ YQ, 8)         WQ = rnd(hI YQ - hQ YI, 8)
   Z_e(i) = sum of W(i) over the user's enabled fingers  24-bit signed

and after the user's fourth finger the engine sends Z_e(0) to Z_e(n_e - 1).
None of these sums can overflow its width. A disabled finger reads and
writes nothing and adds nothing, but takes its cycles.

In R1, a finger marked as the last R1 finger of its sample index adds the
energy of every sample that it writes, eI'^2 + eQ'^2, and the engine reports
that sum (23 bits) after the finger. The scheduler marks, for each sample
index, the last enabled finger of that index in R1 order. Summing every
write would count a sample once for each finger that writes it.

Combiner arithmetic
-------------------

The top adds the engines' sums for each window symbol k of the user:

.. code-block:: text

   Z(k) = sum over engines e with k_first(e) <= k <= k_last(e)
          of Z_e(k - k_first(e))                        26-bit signed

Stage decision (D1). At the end of R1 the top holds the window energy E
(sum of the engines' reports, 32 bits) and the symbol magnitude sum M (sum
of abs(s1 I) + abs(s1 Q) over every first-pass symbol of the window, 20
bits, taken while the list is loaded). Before the first D1 combine it forms

.. code-block:: text

   G   = min(255, floor(M x 2^TS / max(E, 1)))    TS = TANH_SHIFT
   idx = 0 when E < 2^12, else min(15, floor(log2 E) - 11)
   w2  = WEIGHT[idx]

and for each component c of Z(k):

.. code-block:: text

   z  = min(floor(abs(Zc) / 2^ZS), 4095)           ZS = Z_SHIFT
   t  = min(255, floor(z x G / 2^8))
   s2 = T[t] with the sign of Zc                   T[t] = round(127 tanh(t / 32))

T is a 256-entry table, generated with its rounding half away from zero.
G uses the first-pass symbols' mean magnitude and the residual noise, both
known before D1, so no user waits for its own statistics.

The store keeps s2 beside s1. The first user of R2 receives sat(a2 - a1, 9)
straight from the combiner.

Final symbols (D2). For each component:

.. code-block:: text

   zo = sat(floor(Zc / 2^OS), 16)                   OS = OUT_SHIFT

The decoder receives f = sat(zo, 8) for each component. A symbol that a
window edge cuts is sent once, by the window that sees its last chip, with
the part that the window before it despread added. Because a RAKE moves its
fingers between windows, the symbols of two consecutive windows of a user
can overlap or leave a gap at the edge, so every window leaves a record of
what it sent.

Edge record. Window w leaves for each user u of its list the frame symbol
number H_u of its last window symbol, and one carried entry {tag, zo I, zo
Q} for each end-cut symbol, with tag = frame symbol number mod 16. The
record is used only by the user that wrote it. Window w + 1 reads it only
for the same user index with an equal user-table entry (the same
scrambling code number, SF, OVSF code number and frame offset T_u as when
window w wrote it). A user that is not in the list of window w + 1 loses
it, and a window with no user clears every record. A user whose entry
differs in any of these fields is treated as a user that was not in the
list of window w. Entries are compared by value, so a user whose entry is
the same in both user-table sets keeps its record when ``CONTROL``
switches sets. Window symbol f is *at or before* H_u when (H_u - f) mod
(38,400 / SF) is below 19,200 / SF.

In the D2 combine of window w + 1 each window symbol f of user u is treated
as follows, by the first row that applies.

.. list-table::
   :header-rows: 1

   * - symbol
     - record of user u
     - outcome
   * - end-cut
     - any
     - not sent, its zo becomes a carried entry
   * - start-cut
     - entry with the tag of f, f at or before H_u
     - zo = sat(zo + carry, 16), sent, entry consumed
   * - not cut
     - entry with the tag of f, f at or before H_u
     - sent with its own part, entry consumed, because this window saw
       all its chips
   * - any other
     - no entry for f, f at or before H_u
     - not sent, because window w sent it
   * - start-cut
     - none
     - sent with its own part, one carry miss in ``ERRORS``
   * - any other
     - f after H_u, or none
     - sent with its own part

An entry that no window symbol consumes belongs to a symbol before the
window's first, which happens when the largest finger delay falls. It is
sent once with its carried part alone, f = sat(carry, 8), ahead of the
user's window symbols. Its frame symbol number is H_u - (n - 1 - i) mod (38,400 / SF),
where n is the number of entries and i is its place among them in ascending
order.

Carry table. Each user has three entries of {valid, tag, zo I, zo Q} and
the record {valid, H_u, entry}, where entry holds bits 23:0, 25:24, 39:32
and 55:40 of the user-table entry that wrote it (50 bits). In the D2
combine of user u, the entries are
consumed first, then the unconsumed ones are sent, then the record and every
entry of user u are replaced by this window's. A user has at most 1 +
ceil(127 / SF) end-cut symbols, three at SF 64. A user with more, which
only a delay spread above 127 gives, leaves no record and no entry, so the
next window treats it as a user that was not in the list and the symbols
that this window cut and the next one does not see are lost. The table is
cleared by a core reset.

Symbol store. Window w uses store w mod 2 (256 words of 64 bits, two
symbol slots a word, slot 2a in bits 31:0 of word a). User u has three
leading slots P_u to P_u + 2 for its unconsumed entries, then its window
symbols in slots P_u + 3 to P_u + 2 + S_u, with P_0 = 0 and P_u = P_(u-1) +
S_(u-1) + 3. A window symbol slot holds s1 I, s1 Q, s2 I, s2 Q from bit 0
up. The D2 combine overwrites every slot of the user with its decoder word,
or with frame symbol number 2047 where nothing is sent: an end-cut symbol, a
symbol already sent, or a leading slot without an unconsumed entry. The
decoder drain sends every slot from 0 to the window's last in order,
skipping those marked 2047, and marks the last one sent with ``dec_last``.

Capacity rules
--------------

A window's list is accepted when

* N is 1 to 8 x ``LANES``,
* every user has SF 64, 128 or 256, an OVSF number below SF, finger 0
  enabled, delays 0 to 255 and a delay spread of at most 127,
* the store slots add up to at most 512, sum of (S_u + 3) <= 512.

A user has at most 11 window symbols (SF 64, spread 127) and at most 5 in
one engine, so 32 users need at most 448 slots and the last rule always
holds within the others. Symbol traffic never binds. For a user and a pass
each engine receives 1 + 5 symbol beats and 12 descriptor beats within the
4 x 128 / ``LANES`` cycles of the user's fingers, so the cycle count is at
most

.. code-block:: text

   cycles = ceil(16 N x 128 / LANES x 32 / 31) + 86

for every accepted list. A list that breaks a rule is still processed and
adds one to the dropped lists of ``ERRORS``. It gives undefined symbols for
the users concerned, and the residual of users that keep the rules is still
correct. A list with N = 0 is processed with no user, so the window's
residual leaves unchanged and nothing is sent to the decoder.


Resets
------

``rst_n`` resets the core domain: the engines, the scheduler, combiner,
carry table, weights in use and staged, the control register and every
port of ``clk``. SRAM contents are not cleared, and a list or window in
progress is lost. While the core is in reset and until its synchroniser
releases it, ``fe_ready`` and ``rake_fin_ready`` are low and
``rake_res_valid`` and ``dec_valid`` are low. After the release the front
end port discards chips until one with ``fe_first``, the first such window
becomes window 0, and RAKE lists are discarded until one carries that
window's number. Software reloads the weights and the user table after a
core reset, because a write that overlapped the reset may or may not have
taken effect.

``presetn`` resets the APB domain alone. It never changes a weight, a
table or the core's state. While it is low ``apb_pready`` is low. An access
that was waiting for the core when ``presetn`` fell ends, and the core
completes or drops it. The first access after ``presetn`` is answered once
the core side has finished the old one.

The APB side takes ``rst_n`` through a synchroniser of two flip-flops on
``pclk`` and treats the core as out of reset 4 ``pclk`` cycles after the
synchroniser's output rises. ``STATUS`` bit 0 therefore rises at the sixth
or seventh rising ``pclk`` edge after ``rst_n`` rises. A core-side access
that starts while the core is in reset, or that is waiting when the core
reset starts, completes with PSLVERR. The APB side sees the fall of
``rst_n`` through the same synchroniser, so an access answered within
four ``pclk`` cycles after the fall may complete either way. ``rst_n``
must stay low for at least four ``pclk`` periods so that the APB side sees
it.

Each engine synchronises ``rst_n`` itself. The top sends nothing to the
engines for 16 cycles after its own release, so the engines are out of
reset whichever cycle each synchroniser releases.

Both reset ports are bounded to 3.6 ns from the clock edge at the port to
every register that they reach, without hold. In the shift mode an
engine takes ``rst_n`` through its test bypass to every flip-flop, and its
timing view models that path as a setup value at its ``rst_n`` pin that
subtracts the engine's own clock insertion, which a bound that ignores
clock latency must not. Against the views the top therefore bounds the
engines' ``rst_n`` pins on their own: 1.4 ns plus the view's value there
(-0.46 ns at the slow corner in run r35), which leaves the engines' inside
path (1.38 ns with recovery in r35) within the 3.6 ns. Flat timing, with
the engines as netlists, keeps the 3.6 ns bound alone. Run r35's top,
bounded only at 3.6 ns, reached engine 2's pin at 2.26 ns behind two
``sg13g2_buf_2`` and missed the flat bound by 0.04 ns.

Floorplan
---------

The engine has four banks (``RM_IHPSG13_2P_256x16_c2_bm_bist``, 419.95 x
136.97 um each, 230,100 um2 together). At 17,000 cells of about 18 um2 and
54% utilization of standard cells and macros, the core needs (230,100 +
306,000) / 0.54 = 993,000 um2, which is 1,136 x 874 um at 1.3:1 with the long
side east-west. The figures are recomputed from the first synthesis and
stand in the run records.

Two banks sit along the north edge with their pins facing south and two
along the south edge, mirrored, with pins facing north, all at the west
end. The lanes, the rotator and the read-modify-write logic fill the band
between the two pin edges. The sequencer, the symbol unit and the port
registers sit at the east end, where every signal pin is. Signals use
Metal2 to Metal5. Metal5 stripes cross the banks' Metal4 supply pins, and
the engine's supply pins are TopMetal1 stripes.

The top is a square of side 3.084 mm with its northeast quarter, 1.462 mm
on a side, notched out for the RAKE and searcher block. Engines 0, 1 and 2
are stacked south to north along the west edge of the long leg, 25 um
apart, above a south strip that carries the front-end bus from the
west-edge pins. Engine 3 sits in the southeast corner, mirrored so that its
pin edge faces west. A corridor of 420 um between the engines' pin edges
and the notch carries the command, symbol and partial-sum buses on Metal4
and TopMetal1 with repeaters. The buses of engines 1 and 2 and the hub's
own wiring all cross the rows just north of the inside corner, which have
only Metal2, Metal4 and TopMetal1 for vertical wires. At 300 um every
vertical track there was taken, and at 360 um each row still needed 15 to
25% more than it had, so the corridor is 420 um and the south strip is
raised by the same 121 um, which keeps the notch at its size. The hub (combiner, scheduler, tables and the four top
SRAMs) fills the L between the notch's south edge and engine 3, with its
logic south of the inside corner. Engine 2 is farthest from the hub, about
1.8 mm, and its buses cross the inside corner beside the notch. At about
0.4 ns/mm with repeaters at the slow corner no engine bus needs a pipeline
register, and the four engines' bus paths are matched to the longest so
that every engine sees the same latency. The notch is a placement and
routing blockage on every layer.

The bus repeaters are ``sg13g2_buf_8`` cells, 600 um apart on every net
between an engine's ``stm_``, ``cmd_`` or ``prt_`` pin and the top's cells.
A chain starts 15 um outside the engine's pin edge, runs along that edge,
and then turns across to the far end, which is the centre of the loads for
an engine output and the driver for an engine input. A net that reaches
several engines gets one chain for each. At the slow corner a
``sg13g2_buf_8`` has about 0.13 ns of intrinsic delay, 0.61 kohm of drive
resistance and 8 fF of input capacitance, and a minimum-width Metal4 wire
has about 0.63 ohm and 0.205 fF per um. A 600 um stage then takes
0.13 + 0.61 x 0.131 + 0.379 x 0.070 = 0.23 ns, or 0.39 ns/mm. Shorter
stages add intrinsic delay per millimetre, and longer ones give slower
edges at the next input. Placement repair sizes and rebuffers the rest of
each path, and removes any chain of more than four buffers in series that
it strung, because chains of thirty buffers on the hub's longest paths
once lost 0.6 ns.

The router keeps Via1 to Via4 cuts at least 0.23 um apart, against the
kit's minimum of 0.22 um, at both levels (a run-time copy of the
technology LEF). Sign-off's extraction reads the kit's magic
rules, which close gaps of up to 0.22 um between cuts so that a via array
becomes one contact. In run r30 it joined two nets at a pair of Via1 cuts
exactly 0.22 um apart over the B and C pins of one ``sg13g2_nor3_1``,
although the layout meets every rule there.

The top routes over the engines on
TopMetal2 only and joins their TopMetal1 supply pins from TopMetal2 straps.
Its grid is fed at its boundary.

The static IR-drop limit of 3% per rail is shared as 1.5% inside an engine
and 1.5% in the top.

Clocking and test
-----------------

``clk`` enters on the south edge near the hub. The top's tree balances the
engines' clock pins, with their internal insertion delay from the engine's
timing model, against the hub's registers. Inside an engine the bank clock
pins are tapped about 0.4 ns ahead of the register leaves. The read path
then gains the time (the bank's clock-to-output is 5.1 ns at the slow
corner) and the bank inputs meet their hold (0.85 ns slow, 0.34 ns fast)
without delay cells, which the kit update withdraws.

The bank enables need 0.3 to 1.0 ns of setup, and the address, data and
mask inputs have negative setup.

At the top, the SRAM clock pins are moved up the tree until they lead the
registers' mean arrival by 0.3 ns, for the same reason. After routing, the
repair adds a buffer for each group of up to 8 loads on a clock net that
drives more than 8 or has a slow edge at a sink (0.18 ns at the slow
corner, about 0.11 ns at the typical one, where sign-off allows 0.15 ns).
A net with a slow edge gets at least two groups, split along its longer
side, since a single group's buffer stands at the loads' centre and
shortens no wire. The second routed repair round and every ECO round look
again on the previous extraction, because a reroute can lengthen a leaf.
In run r39 a leaf of four APB read-data registers over 876 um read
0.171 ns before the first round and 0.243 ns after its reroute. The
repair also delays a clock gate by a chain of ``sg13g2_buf_2`` where the
gate's registers capture failing paths and launch paths with more slack
than the capture lacks.
In runs r21 and r22 that is the scheduler's amplitude gate (5 buffers)
and command gate (2 buffers), and in runs r27 and r28 the same gates with
8 and 3 buffers. The delay moves the gate's registers away from the mean
clock arrival, which the port-skew limit forbids for a register on a port
path. In run r28 the head of scan chain 5 was such a register, 1.206 ns
late at the slow corner against the 0.5 ns allowed. Therefore no gate that
clocks a port-path register gets a delay chain, and every scan chain
starts and ends on a flip-flop clocked straight from the tree's root
(``scripts/check_skew_buffers.tcl`` lists any port-path register behind a
delay buffer and fails).

The top's last routed repair round and every ECO round also delay single
registers that still capture failing paths, by buffers between them and
their clock leaf, as far as their launch slack and their hold at both
corners allow. Sizing does not reach the paths from engine 2's partial
sums into the stage-2 sum array, which cross 1.7 mm of the corridor ahead
of a 26-bit add. In run r45, 27 such buffers on 8 leaves (5 ahead of
``sum_quad[232]``) took the top from -0.449 ns to -0.0034 ns after
extraction. Port-path registers are left out here too.

Clock gates (``pic_clock_gate`` on ``sg13g2_slgcp_1``, test enable from
``scan_en``) stop every register group that idles: idle lanes, the tables,
the stream and the combiner. Every flip-flop is scanned. An engine has 8
chains. The top has 8 ``clk`` chains, each passing through one chain of
every engine, and one ``pclk`` chain. No chain mixes the clocks and none
ends on the first stage of a synchroniser. A top chain visits the
flip-flops of one clock gate together before it moves on, because a scan
hop between two branches of the tree needs hold buffers for their skew.
The flow leaves ``scan_en`` and ``test_mode`` free, so that the shift
paths get hold repair, but does not time their setup, because sign-off
holds both constant in either mode.

``pclk`` crossings use ``pic_sync`` (two flip-flops) on the request and the
acknowledge of a four-phase handshake. The address and data that the
handshake carries are held stable while the request is high.

Timing margins
--------------

The flow times each corner as sign-off does. Its estimates before routing
take the slow corner's wire capacitance as 1.23 times the platform's
nominal value and the fast corner's as 0.76 times. Sign-off's own factors
are 1.12 and 0.88, and against the extraction of run r28's routed
databases the global-route estimate read 8 to 12% low on nets above
50 fF (the long nets of setup paths) and 6 to 20% high on nets of 10 to
50 fF (where hold paths lie). After routing, the repair and the final
report read the extracted parasitics scaled by sign-off's factors, and the
final report times every mode and corner in a session of its own. On run
r28's databases its figures equal sign-off's to 0.1 ps. The parasitics are
read before the constraints, because the port budgets count from the
register nearest the mean clock arrival, and with unextracted wires
another register is picked. In run r39 that order was the other way
round, and the ECO saw +0.018 ns on ``dec_ready`` where sign-off found
-0.058 ns.

A net whose extracted network does not reach all its loads from the
driver is routed again in every routed repair and ECO round. OpenRCX
builds each net's resistor network by its own ordering of the wires, and
in run r39 it left 84 of the 123 pins of ``engine_stm_res_valid[0]`` apart
from the driver, while the router, LVS and sign-off's routing check found
the net whole. OpenSTA's ``report_parasitic_annotation`` names such a net
as partially annotated.

The kit update raises wire capacitance by 8% on Metal1 to Metal5. Timed
with every wire's capacitance 8% higher, run r28's routed databases moved
as follows in the func mode. TopMetal wires were raised too, which
slightly overstates the top's loss.

.. list-table::
   :header-rows: 1

   * - level
     - setup, slow corner (ns)
     - hold, fast corner (ns)
   * - ``pic_engine``
     - +0.445 to +0.284 (-0.160)
     - +0.021 to +0.029
   * - ``pic_top``
     - -0.474 to -0.662 (-0.189)
     - +0.023 to +0.030

Every setup repair of the flow therefore keeps a margin of 0.2 ns at both
levels. Hold gains a few picoseconds from the update, so the hold margins
stay at what the estimates need (0.08 ns at the clock tree and in the
first routed repair, 0.05 ns in the second). The withdrawn cells are
already don't-use in the first implementation, so the ECO repairs hold
with the same cells as the flow.

The ECO repairs each level in up to three rounds on parasitics extracted
under the update, with margins of 0.03 ns for setup and hold: each round
after the first works on the previous round's own extraction and is left
out where that round leaves no setup, hold, slew or capacitance miss, no
port-path register past the port-skew guard and no net in pieces. In run r34 a
single round took the top from -0.086 ns to +0.003 ns before its reroute
and to -0.032 ns after it.

A driver on a failing setup path whose output edge is slower than 0.4 ns
at the slow corner is treated before sizing. A buffer or inverter with at
most 8 loads is sized up to drive strength 8. Otherwise the loads with at
least 0.3 ns of setup slack move behind buffers placed beside the driver,
in groups of at most 8 loads that lie close together (``sg13g2_buf_8`` for
a group's share of the net above 150 fF, else ``sg13g2_buf_4``), and the
critical loads stay on the driver. Where every load is critical, a net of
more than 8 loads is grouped the same way and a smaller one gets one
buffer for all its loads. Groups of at most 8 keep every new buffer within
the cells' fanout limit, because ``repair_design`` splits a net over the
limit with the weakest buffer left (``sg13g2_buf_2``). In run r36 one
buffer beside the driver took all the loads of such a net, and each round
added another buffer and split in series on the same combiner net.

Each round first measures port skew as sign-off does (the clock arrival
at each port-path register at the slow corner, midway between early and
late, against the mean arrival of its clock). A register more than
0.45 ns after the mean, against the 0.5 ns allowed, moves its branch up
the tree by one driver: the clock pin of its nearest clock gate, or its
own where no gate clocks it, is joined to the input of the buffer that
drove it, where that buffer's input net stays within 8 sinks. In run
r35 the update put the RAKE word gate's 65 port-path registers 0.47 to
0.5015 ns after the mean. On a copy of run r35's ECO'd top, one such move
of the gate (past the tree's leaf buffer ahead of it) and a round of
repair left the latest port-path register at 0.425 ns, with setup at
+0.008 ns and hold at +0.060 ns after extraction.
