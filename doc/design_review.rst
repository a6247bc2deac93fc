Design review
=============

The plan of the block was checked against the requirements before design
work by working concrete cases through it. Each finding below was shown
with a failing case, and the specification was changed as stated. A second
set of cases (R-10 to R-15) came from a later reading of the plan and the
requirements, and R-16 to R-20 from input at the ports of the finished
design.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R-1
     - A stream slot held the pass pipeline. The read issued just before the slot lost its data on the bank output to the stream read, and the held read register wrote last window's residual into four chips of the current window at every slot.
     - high
     - The slot is a bubble in every engine. No pass read is issued in it, the stream reads port A in the slot and writes port B in the bubble's write stage, three cycles after its read, and no stage holds.
     - every bench run compared with the model, with the engine assertions on port B writers, read and write of one address and write-back within 4 cycles. The runs edges, edges2 and small hold lists or the front end so that a stream access falls just after R1, D1, R2 and D2 reads in every engine. ``make update_latency`` runs a bank probe on the RTL in workload, edges, edges2, small, mixsf and backpressure, and fails unless every engine has such a read in every pass and each such R1 and R2 update is written back within 4 cycles (3 measured)
   * - R-2
     - A finger whose delay is not a multiple of SF touches 512 / SF + 1 symbols of the window, more with delay spread. 32 users at SF 64 needed up to 352 symbols against a 256-word store, and a symbol cut by the window edge was sent despread over part of its chips.
     - high
     - Window symbols are counted from the delays (S_u). The store holds two symbols a word (512). An end-cut symbol's D2 sum is carried and added in the next window, which sends it once.
     - model tests of symbol counting and carries; bench cases edges and workload (spread up to 70 chips at SF 64) compared with the model, every decoder word once
   * - R-3
     - The plan accepted SF 4 users, whose partial sums (four a cycle into one single-port store) needed about 18,700 cycles a window and lost sums below SF 32.
     - high
     - Engines accumulate a user's weighted sums over its four fingers and send one sum a symbol. SF is limited to 64 to 256, where symbol traffic never binds, and the cycle formula is stated.
     - bench cases lowsf and mixsf; workload run with its window_cycles figure
   * - R-4
     - After the last finger of the last user all four engines deliver their sums at once. A combiner one symbol wide took 13 cycles, over the 12 allowed, and a store read feeding an add did not fit the period.
     - high
     - Four combiner slices, one per engine, with store reads issued ahead. The stage-2 passes take users in descending order, so the turnaround user goes straight from the combiner to the engines.
     - ``TURNAROUND`` register read by the bench (figure turnaround_cycles) and an RTL assertion, cases edges and edges2
   * - R-5
     - Residual energy summed on every R1 write counted a sample once for each finger that wrote it (63 N with 32 fingers on one sample index).
     - medium
     - Energy is summed only by the last enabled R1 finger of each sample index.
     - model test with known noise and perfect cancellation; w2 compared through the bench cases
   * - R-6
     - A user-table write reached the core and rst_n fell before the acknowledge, so the access ended with PSLVERR although the word had changed. The end of a core reset was undefined as seen from APB.
     - medium
     - Such an access completes with PSLVERR, a write may have taken effect, and software reloads after a core reset. ``STATUS`` shows the core ready 4 ``pclk`` cycles after the synchronised rst_n rises.
     - bench runs apb_core_reset and core_reset
   * - R-7
     - The weight table sat in the pclk domain and the core read it directly, so a write could be captured half old and half new, and presetn cleared the weights in mid-window.
     - medium
     - Weights in use are core registers, loaded through the handshake and switched in at a window start. presetn changes none of them.
     - crossings check; bench run apb_reset with results equal to the model
   * - R-8
     - The far engines were named wrongly. Measured from the inside corner, engine 1 is nearest and engines 2 and 3 farthest, and a corridor register bought nothing at about 0.4 ns/mm.
     - low
     - Floorplan text restated, no corridor register, the four engines' bus paths matched.
     - flat timing of each engine's bus paths
   * - R-9
     - The plan said every bank input has negative setup. Only address, data and mask do, and the enables need 0.3 to 1.0 ns.
     - low
     - Corrected in the specification. The period covers it.
     - timing at both levels
   * - R-10
     - One user, one finger, no noise, s1 = +1, w1 = 1. R1 cancels the whole signal, D1 despreads zero, s2 = 0, and R2 puts the signal back.
     - high
     - Each D pass adds the user's own regeneration back, 2p a chip for the finger's own code, before the decision.
     - model test of add-back; every bench case
   * - R-11
     - An SF 64 user with fingers at 60 and 70 chips has two end-cut symbols in one window, and one carry entry a user lost one.
     - high
     - Three carry entries a user, tagged with the frame symbol number.
     - model test of the 60/70-chip user; bench case edges
   * - R-12
     - The long code restarts every 38,400 chips. A finger whose segment holds the frame boundary got a code that ran on past it.
     - high
     - The code state is computed for each finger and engine from the frame position, and the finger descriptor carries the wrap chip and the seed.
     - model test of a wrap inside a segment; bench case edges
   * - R-13
     - With fingers at 60 and 70 chips at SF 64 an engine's segment touches four symbols, and the plan sized the engine for three.
     - medium
     - Up to five local symbols a segment (spread up to 127 chips at SF 64), five symbol beats a user.
     - model test; bench case edges2 with that user last
   * - R-14
     - A core reset in the middle of a RAKE list left the next list paired with the wrong window, for good.
     - high
     - A window number on both input streams (``fe_window`` and the list header, marked by ``rake_fin_first``); lists are dropped until the number matches.
     - bench run window_pairing: the core reset falls in the middle of a list, the RAKE source finishes that list after the reset while the front end starts a new window, and the stale list is dropped (``ERRORS`` counts one) with every later word equal to the model
   * - R-15
     - A user-table write between R1 and R2 changed a user's code, so R2 subtracted with another code than R1.
     - high
     - Two sets of 32 users. Writes to a set in use are refused, and ``CONTROL`` selects the set that the next list takes.
     - bench run tables

   * - R-16
     - A RAKE that tracks the multipath moves a user's largest finger delay between windows. When it fell by two chips, the symbol that window 0 carried as end-cut lay before window 1's first symbol, matched nothing and was cleared unsent. When it rose again, window 2 took a symbol that window 1 had sent whole as start-cut and sent it a second time. Eight users drifting by up to two chips a window lost 4 symbols and sent 3 twice in ten windows.
     - high
     - Each window leaves an edge record for each user, the frame symbol number of its last symbol beside the carried entries. The next window does not send a symbol that the record shows as sent, and sends an unconsumed entry once from one of three leading store slots of the user.
     - model tests of the moving case and of eight drifting users; bench case moving (run tables), compared with the model, and the port checker's rule that no user and frame symbol leaves twice in consecutive windows
   * - R-17
     - A user absent from two lists came back and its start-cut symbols took the carried parts that it had left four windows earlier, since a match compared only the 4-bit tag, and no carry miss was counted. A user that replaced another at its index after a ``CONTROL`` set switch took the former user's record: window 3 of that case sent two words with the former user's parts, added a third to its own first symbol, sent nothing for seven symbols that lay at or before the former user's H and counted no carry miss. A new SF 256 user after an SF 64 one received words numbered beyond its 150-symbol frame.
     - high
     - The edge record and the carried entries of a user are valid for the next window only. A user left out of a list loses them, and a window with no user clears them all. A record is used only by the user that wrote it, so the carry table keeps the writing entry's 50 used bits beside each record and the next window compares them with its own entry for that index.
     - model tests of the absent user, of a new user at SF 64 and at SF 256, of an entry the same in both sets and of each entry field; bench case returns (run apb_core_reset), with three carry misses counted in ``ERRORS``, and bench case replace (run backpressure), with set switches after windows 2 and 5 and eleven carry misses
   * - R-18
     - A list with N = 0 raised ``rake_fin_ready`` for one cycle with no window waiting, and the next list was taken early and paired with the wrong window. The scheduler also took a window without users and never finished it, so the canceller stopped until a core reset.
     - high
     - The list port waits for the window queue to count the empty list. A window with no user is processed without passes, its residual leaves unchanged, nothing is sent to the decoder, and the list counts in ``ERRORS``.
     - model test of the empty list; bench case nouser (run apb_reset), and the port checker's rule that a header is taken only while an accepted window waits
   * - R-19
     - A ``USER_HI`` read after a ``USER_LO`` read returned the new high word when the entry was written in between, so an entry read as two words could be torn.
     - medium
     - The kept high word stays until the next ``USER_LO`` read. A write to the entry no longer clears it.
     - bench run tables: eight entries read, written and read again
   * - R-20
     - A user whose delay spread broke the rule (fingers at 2, 85, 201 and 120 chips) had four end-cut symbols, and five at a spread of 214. The fill count of its three carry entries wrapped while its record still ended at the last window symbol, so the next window, within the rules, sent the carried part of 567 under number 568 from a leading slot, withheld 570, and stopped on the combiner's assertion of an unconsumed entry.
     - low
     - A user with more end-cut symbols than carry entries leaves no record and no entry. Its next window treats it as a user that was not in the list, and the symbols that only the rule-breaking window cut are lost.
     - model tests of four and five end-cut symbols; bench case spread (run small), with the dut's assertions on from the window after the rule-breaking one

Mutant survivors
----------------

Three mutants of the default mutant draw of the top cannot be told from the
design by any legal stimulus at the ports, so no test is written for them.
The draw numbers its mutants by the RTL's lines, so a number can move when
the RTL changes; the change itself identifies each one.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - change
     - why no port stimulus shows it
   * - 6
     - ``top_apb``: ``state == IDLE`` stuck at 1 in the access start, so a start is also seen in the wait, request and respond states
     - Outside the idle state only the capture of the request fields and of the ``USER_LO`` word reads the start. The slave leaves the idle state in the setup cycle of an access and is back in it at the edge where the master samples ``apb_pready``, and over that time APB keeps ``apb_psel``, ``apb_paddr``, ``apb_pwrite`` and, in a write, ``apb_pwdata`` stable. The extra captures therefore store the values already held. ``apb_pwdata`` may change during a read, but the core uses the captured data only in a write.
   * - 93
     - ``top_scheduler``: ``prep_step == 4'(f + 2)`` stuck at 1 in the logic of ``arriving_delay``, for the first finger word (step 3)
     - ``arriving_delay`` is read only where ``arriving_enable`` is high, which is at prep steps 3 to 5. At step 3 the mutant selects the first finger word, as the design does, and at steps 4 and 5 the later words' conditions override it as before. The mutant changes ``arriving_delay`` only in cycles where nothing reads it, so it is equivalent to the design.
   * - 94 (95 in the draw of the RTL after commit 97ea0f2)
     - ``engine_symbol`` of engine 2: the write of local symbol 0's coefficient into the running set, taken when the product lands after the finger has started, stuck at 0
     - A finger's coefficients are computed upwards from the first symbol of its segment, so symbol 0 is only ever the first product, which lands two cycles after the ``FINGER0`` beat. A finger starts at the earliest with its ``FINGER2`` beat, which the scheduler sends at least two cycles after ``FINGER0``, and never in the cycle of a ``FINGER0`` beat (an engine assertion). That product therefore always goes to the next set, or to the running set through the finger-start path in the same cycle. The command port is driven only by the scheduler, so no stimulus at the top's ports changes this order.
