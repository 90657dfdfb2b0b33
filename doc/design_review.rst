Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through it. A second reading of the plan against the
requirements followed (R10 to R15). Each finding below held for the plan as
written. The table gives the failing case, its severity, the fix now in the
design and the test or run that covers it. Bench runs are named by their
``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The h-pass bank is handed over only when the costing of block n ends,
       so the loader reads block n+1's first window before any vertical
       output: 32 + 144 = 176 cycles a block at 4 lanes, against 154.
     - high
     - The window loader takes block n+1's bank during block n's last 48
       cycles.
     - ``workload`` (``FIGURE block_cycles`` at most 154 at 4 lanes),
       ``late_window``
   * - R2
     - Pair index (4 bits), distortion (22 bits) and the 40-bit cost are 66
       bits before the rate, so one header word cannot hold them.
     - high
     - Two header words, 26-word result packet. Latency counts to the first
       header word.
     - ``corners``: source all 255, window all 0, largest lambda and table
       entries, bit-exact
   * - R3
     - W2 overwrites a tile's level rows 7 cycles after W1 wrote them. A rate
       read by columns needs all four rows, and its last read falls in the
       cycle W2 writes row 0.
     - high
     - R1 reads rows only, each inside its window. The rate estimator builds
       the tile's skip context from the rows as they arrive.
     - assertion in ``dalea_regfile`` (no R1 read of a row after W2 wrote it
       in the same tile life), blocks with nonzero levels in every row
   * - R4
     - At 4 lanes the best pair and three open candidates fill the four
       level-memory slots. With ``res_ready`` low for more than about 12
       cycles, pair 3 of the next block overwrites the draining winner.
     - high
     - The vertical pass issues a pair only when both winner memories will
       have a free slot for it, holding at the pair boundary.
     - ``result_hold`` (100 cycles low from a header), ``result_random``
   * - R5
     - With framing by position, a reset of this block alone while a sender is
       mid-packet, or one wrong length field, misaligns every later window,
       block and result.
     - high
     - Last bit on every stream, block tag in window, block packet and
       result, drops through the last word, pairing by tag.
     - ``resets``, ``bad_packets``
   * - R6
     - A reset asserted between edges left the registered readies high until
       the next edge, and gated configuration tables never saw their
       synchronous reset.
     - high
     - Readies and ``res_valid`` are gated by a registered port enable (see
       R12), and the reset is ORed into the enable of every clock gate whose
       registers take a reset.
     - ``resets`` (``rst_n`` between edges with valid high, a block after
       reset with no configuration), ``resets +test_mode`` (reset through
       the bypass), four-state run
   * - R7
     - The size table put about 6,200 um2 in the west half (84% of its free
       area) and 13% in the east, and the ``src_`` pins landed on
       ``u_hpass_bank0``.
     - medium
     - The forward, quantizer, register-file and dequantizer cluster is
       centred on the core's centre line, with inverse and rate and select
       east of it, and the ``src_`` pins east of ``u_hpass_bank0``.
     - first global placement: density map, layout picture, register-file
       read slack (runs/); after routing, R25: routed layout and density
       map (``runs/r25_routed.png``, ``runs/r25_routed_density.png``), the
       global-route congestion report, register-file read slack at every
       port (``make check-regfile``)
   * - R8
     - Two source buffers serve three blocks in flight. By ping-pong, block
       n+2 overwrites block n's source while pairs 3 to 8 still read it.
     - medium
     - Three-entry header queue. Source words wait at intake until the chain
       frees a buffer at its block's last residual.
     - ``workload``, ``source_stall``
   * - R9
     - The plan gave about 250 ps from west pin to first flop. With 25 ps
       uncertainty, 30 ps port-register skew, OCV and setup it is about
       200 ps, and hold padding for the 0 ps minimum delay must fit in it.
     - low
     - The plan says 200 ps. The ``ref_`` inputs are registered on entry and
       ``ref_ready`` is driven from a flop.
     - ``ref_`` port paths in every placed and sign-off timing report;
       after routing at SS and FF in R25 (``ref_`` ports +25.7 ps setup at
       SS and +19.3 ps hold at FF, ``doc/integration.rst``)
   * - R10
     - Counting winner slots from the first level write while holding at
       issue stalls every block: block n's winner drains while block n+1's
       best and two candidates hold the other slots, so pair 3 waits until
       about 76 and the next ninth pair issues at 156 or later, against 154.
     - high
     - At issue, the slots that already scheduled decisions will free before
       the pair's first level write are counted. ``u_recon_mem`` has eight
       slots of 8 words.
     - ``workload`` (``FIGURE block_cycles``)
   * - R11
     - Discarding through the next last word after a reset loses the first
       whole packet when the sender was between packets, such as the lambda
       packet after power-on or window 0.
     - high
     - After every reset each sender finishes an interrupted packet and sends
       a one-word sync packet. Intake discards through the first one-word
       packet.
     - ``resets`` (power-on lambda packet takes effect, reset in a gap)
   * - R12
     - A ready that falls with ``rst_n`` through a gate changes between clock
       edges, so the neighbour's flops can see a partial transfer or go
       metastable.
     - high
     - Reset assertion is synchronized too. Readies and ``res_valid`` fall on
       a clock edge, one cycle before the logic behind them enters reset.
     - ``resets`` (outputs change only at rising edges)
   * - R13
     - A short block packet is dropped after its horizontal pass started,
       but its queue entry and bank remain, so its predictions are costed
       against the next block's source and every later block is shifted.
     - high
     - Costing of a block starts only after its source packet ended
       correctly. A cancelled block releases its bank and window without
       issuing pairs.
     - ``bad_packets`` (short block after its window)
   * - R14
     - A result packet cut short by a reset merges with the next result at
       mode decision, which frames by last.
     - high
     - The first packet after every reset is a one-word abort packet with
       last set.
     - ``resets`` (mid-result reset)
   * - R15
     - "Drops the older" read as the earlier arrival never realigns the
       streams after a lost window, and the tag has no wrap rule.
     - medium
     - Senders number blocks consecutively modulo 65,536, and the tag behind
       by signed 16-bit difference is dropped.
     - ``bad_packets`` (lost window, wrap from 65535 to 0)
   * - R16
     - The reset synchronizer's first stage also fed the port-enable logic,
       so a metastable first stage could reach the readies and
       ``res_valid`` (sign-off ``crossings`` in run R10: stage 1 feeds
       ``u_intake.ref_ready_q``, ``u_intake.src_ready_q``,
       ``u_reset_sync.ports_open_q`` and one more).
     - high
     - The first stage feeds only the second. The port enable reads the
       second stage and the control reset a third flop, so the readies still
       fall one edge before the logic enters reset, one edge later than
       before.
     - sign-off ``crossings`` in R25 (6 of 6 items); ``resets`` and the
       four-state run
   * - R17
     - Every register-file entry's clock-gate enable was decoded from the
       registered write ports, and the gate's clock arrives about 144 ps
       before the launching register's. Sign-off read -71.8 ps at SS on 58
       of these enables in run R13 (``u_forward/w1_slot[0]`` through an AND3
       of fanout 27, a BUFx24 and an OR3x1 into 9.7 fF).
     - high
     - The enable of each entry is decoded a cycle ahead from the values the
       write-port registers take at the next edge, and registered beside its
       gate (128 flops with a synchronous reset). The write data still
       selects with the registered port hits. An assertion checks every
       registered enable against its port hit in every cycle.
     - every bench run (assertion in ``dalea_regfile``), ``make
       assert-fault``, the ``regfile_write`` check and sign-off ``slack`` in
       R25 (register-file writes +7.8 ps setup at SS)
   * - R18
     - The assertions were guarded by the control reset, which a simulation
       started from random values can read low in the edges before the
       synchronizer has filled, so they could fire before reset had acted.
     - low
     - The assertions are guarded by ``in_reset`` from the reset
       synchronizer, high while the control reset is high and until the
       first control reset has been seen. The edges between ``rst_n``
       falling and the control reset rising are still checked, because the
       block runs on them. Only assertions read the flag, so synthesis
       removes it.
     - ``make assert-random-start`` and its bad case with the old guard;
       ``make assert-fault`` shows the entry-enable assertion firing on a
       planted fault
   * - R19
     - The centre cluster's fence, sized for 45% density, held more room
       than the forward transform and register file fill: R13's routed
       density map shows an empty region at its south-west corner, while
       the register file itself is dense and its wires long.
     - low
     - The fence is sized for 50% density. It still reads less dense than
       the rest of the core, as ``make check-floorplan`` requires.
     - R14's placement density map (``runs/r14_placement_density.png``),
       R25's routed density map (``runs/r25_routed_density.png``);
       ``make check-floorplan``
   * - R20
     - One clock gate serves each register-file entry, whose 16 registers
       sit with their read trees over most of the register file. Every
       entry's gate and leaf buffers therefore stood in one box at the
       register file's centre, and one entry's leaves differed by 100 ps
       (R15: hold -15.7 ps at FF between two registers of one entry, clock
       slew 243 ps at TT on 495 pins).
     - high
     - Before the tree, the flow copies each entry gate three times and
       hangs on each copy the four registers nearest it, with the copy at
       their centroid (``GATE_SPLIT`` = 4). After the tree, the two leaf
       buffers under each copy are removed, so that each group shares one
       net behind one buffer. The netlist keeps one enable register per
       entry, which drives its four gates. A group whose registers span
       more than 45 um of half-perimeter is bisected again with a copy of
       its own (``GATE_SPLIT_SPAN_UM``), since all 28 of R16's slow clock
       pins were behind its widest groups (up to 66.7 um).
     - R15's placement trial (``runs/r15_gate_split_trial.rst``), run
       R16's sign-off ``clocks`` and ``slack``, run R18's for the span
       bound, and R25's (clock slew 45.41 ps worst at TT, no pin over)
   * - R21
     - The clock nets are routed on M4 to M7, which the register file's
       data wiring fills. Global route took a two-flop entry leaf round
       it (R23: 131.6 um routed for 40 um of half-perimeter), and its far
       flop read 69.41 ps of clock slew at TT against 60 ps; a stronger
       driver cannot mend the RC of such a wire.
     - medium
     - After the global-route stage's last repair, each flop clock pin
       over 50 ps at the slow corner's estimate gets a BUFx4 repeater at
       its leaf's slow pins (``POST_GRT_CLOCK_PIN_PS``), then hold repair
       and an incremental route.
     - Runs R24's and R25's sign-off ``clocks``
       (``runs/r24_clock_repeaters.rst``, ``runs/r25_release.rst``)
