.. ============================================================================
.. design_review.rst  Findings of the plan reviews and their cover
.. ============================================================================

=============================
johnstone_iotlb design review
=============================

1 Method
========

The plan of johnstone_iotlb was reviewed before any design work. The reviewers
had no part in the plan and were given only the requirements and the plan.
They worked concrete cases through it step by step: area and pin counts against
the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. They recomputed its budgets and
reported only faults that they could show with a failing case. Findings R1 to
R11 come from the first review and R12 to R16 from a second review of the
corrected plan. Every fix is part of the specification. A later change to the
architecture gets the same review, and its findings are added to this table.

2 Findings
==========

The findings, their fixes and the runs that cover them are listed below. The
cover names a testbench run (``+test=NAME``), the protocol models
(``make model``) or a flow stage. The status says what is known of the cover
today. "passes" means that every bench run named in the cover passed in
``make bench`` on the RTL with 16 tracker entries (15 of 15 items, commit
db1f12a), and that ``make model`` passed where it is named. "closed" means
that the run named below the table measured the item within its target.

====  ========================================  ========  ======================================  ======================  =======
Item  Failing case                              Severity  Fix                                     Cover                   Status
====  ========================================  ========  ======================================  ======================  =======
R1    Posted writes stream through page P. A    serious   A merge onto an entry whose             ``+test=order``,        passes
      lookup that reads the bank just before              translation has arrived is ready at     ``make model``
      the fill writes P misses and reaches the            once. The entry was first held until
      tracker after the entry's waiters were              every earlier lookup of the bank had
      made ready, so nothing readies it and               reached the miss engine. R13 replaced
      its stream list blocks. If the entry was            that hold by retained entries.
      freed first, the late miss sends a
      second ATS request and fills P into the
      other way too.
R2    The tag and data macros have no write     serious   A fill is a read-modify-write over two  ``+test=review``,       passes
      mask, so a fill of way 0 in one access              announced bank slots and skips the      ``+test=workload``
      overwrites way 1. Two fills of one set              write when the page is present. A bank
      in consecutive clocks lose the first.               has one fill in progress at a time.
                                                          Sweeps work the same way.
R3    Four ports with one posted stream each    serious   A posted hit parks only while a posted  ``+test=order``,        passes
      read random pages from cold. After each             miss of its stream is parked.           ``+test=workload``
      stream's first miss every later posted              Otherwise the stream's next posted
      request parks through the single park               result is held until its parked
      path, replay drains one a clock, no list            requests have been replayed. Each port
      empties, and the block runs at about one            holds at most 32 descriptors.
      response a clock for good.
R4    Function F with cap 2 and a low rate      serious   Allocation needs the function below     ``+test=governor``,     passes
      touches 32 new pages. Allocation ignores            its cap of waiting and issued entries   ``make model``
      the cap, so F takes every tracker entry,            and the port below half the entries.
      and a miss of any other function holds              Otherwise the miss parks deferred and
      its port, which stops all ports for                 retries at the head of its list. A
      thousands of clocks. A rate of 0                    miss behind a deferred miss of its
      deadlocks the block.                                stream is deferred too.
R5    A burst of 32 misses to new pages         minor     Allocation reads the row in every       ``+test=governor``      passes
      allocates only every other clock,                   clock that needs it. Tokens are
      because a token refill scan also uses               refilled from elapsed clocks with a
      the configuration SRAM port, and AXI                timestamp per function, so no scan
      accesses get no slot during the burst.              uses the port. AXI accesses take the
                                                          free clocks.
R6    Miss M waits behind an unresolved miss    serious   Every allocated entry in range is       ``make model``,         passes
      of its stream while its entry E has                 marked stale, completed or not. A       ``+test=inval``
      completed. An invalidation of M's page              stale entry takes no merges, its
      arrives. E is not awaiting a completion,            waiters lose their ready state, and it
      so it is not marked stale, and M and                fetches the translation again.
      later merges onto E use the removed
      translation after the invalidation
      completion.
R7    Function F has four ATS requests          serious   ``rst_n`` must also reset the           ``+test=resets``,       passes
      outstanding when ``rst_n`` is asserted.             host-interface controller's ATS         ``+test=review``
      After initialization the old completions            request and invalidation state for
      still arrive, F sends four more against             this block. A completion for an entry
      a cap of 4, a new entry of function G               that is not awaiting one is accepted
      takes a completion meant for F, and                 and dropped, and no count wraps.
      counts decremented below zero block F
      for good.
R8    Port 0 parks a long posted stream behind  serious   Each port may hold 32 descriptors and   ``+test=backpressure``  passes
      one miss and takes all 128 descriptors,             half the tracker entries. A parked
      so misses of ports 1 to 3 find none. In             request gives its output slot back.
      a second case engine 0 holds                        The replay engine skips heads whose
      ``rsp_ready`` low, replays to port 0                port has no free output slot.
      stop, entries with port 0 waiters never
      free, and the tracker fills.
R9    A read of function 5's row waits for the  serious   The AXI reset cancels the access        ``+test=resets``        passes
      configuration SRAM when ``rst_axi_n``               pending on the core side, and the
      alone clears the slave. In the first                slave keeps its ready outputs low
      cycle after the reset a read of function            until the core side is idle. The core
      9 returns function 5's data, or RVALID              samples transfers with a phase enable
      never rises. A one-cycle strobe on                  and holds replies for a whole
      ``clk_axi`` is also seen by two ``clk``             ``clk_axi`` period.
      edges.
R10   With the kit's SS figures the             serious   One-hot bank vectors and a preselected  placement timing at     closed
      port-to-port grant loop over 368 um                 next head shorten the loop. Each bank   SS, ``+test=latency``
      takes 630 to 820 ps, and the path from a            registers every port's request at its   on RTL and netlist
      port head to the far bank's SRAM address            input, which spends the spare clock,
      700 to 925 ps, against about 807 ps                 so the hit latency is 7 on every bank.
      usable. A grant learnt a clock late
      halves the issue rate.
R11   ``clk`` is balanced from the centre       minor     The ``clk_axi`` tree is built to the    clock tree report,      closed
      (about 300 ps of insertion at SS) while             insertion delay of ``clk`` and checked  insertion and skew of
      ``clk_axi`` feeds only the AXI slave                at both corners.                        both clocks at SS and
      (about 90 ps). The difference costs hold                                                    FF
      buffers on every transfer bit at FF and
      about 230 ps of setup at SS.
R12   Bank 2, set 9 holds page A in way 0 and   serious   One read-modify-write per bank at a     ``+test=inval``         passes
      way 1 is empty. An invalidation of A is             time, fill or sweep. Neither issues
      accepted with no fill in progress, then             its read until the other's write is
      a completion for page B of the same set,            done. A fill in progress at acceptance
      outside the range, arrives. The fill                completes before the sweep and is then
      reads the row before the sweep writes it            swept.
      and writes it back after, so A is valid
      again after the invalidation completion.
R13   Ports 1 and 2 hold 16 tracker entries     serious   Retained entries. An entry whose        ``make model``,         passes
      each for pages of bank 0. Port 0 parks              waiters have all been replayed keeps    ``+test=backpressure``
      32 misses deferred and reaches its                  its translation and still matches
      quota, and its next lookup L misses in              merges, but is free for allocation, so
      bank 0 and is held. The completions                 no entry waits for a lookup to reach
      arrive, but each entry waits for every              the miss engine.
      lookup that read bank 0 before its fill,
      L among them, to reach the miss engine,
      while L waits for a descriptor. The
      block hangs.
R14   Port 0 is at its quota with a held miss,  serious   A ninth output entry that only replays  ``make model``,         passes
      and seven more lookups reserve the other            can use. The replay engine skips heads  ``+test=backpressure``
      output slots. The translations return,              whose port has no free replay slot.
      but every output slot is reserved by
      held lookups, so no replay can enter, no
      descriptor is freed, and the held miss
      never parks.
R15   Function 5 has cap 8 and eight allocated  serious   A row write updates the cap, rate and   ``+test=governor``      passes
      entries, one issued and seven waiting               class copies in every tracker entry of
      for tokens. Software writes cap 2 and a             the function and refills its tokens to
      lower rate. The waiting entries keep                burst before the write response is
      their copies of the old cap and rate, so            sent.
      requests keep issuing up to eight
      outstanding after the write response.
R16   An accepted AXI read waits on the core    serious   The slave answers every access that     ``+test=resets``        passes
      side when ``rst_n`` alone is asserted.              the core had not answered when its
      The core drops the access, and the AXI              reset took effect with SLVERR and read
      master never gets a response.                       data zero, and keeps its ready outputs
                                                          low while the core is in reset or
                                                          initializing. Each reset lasts at
                                                          least 8 ``clk`` cycles.
R17   The miss queue drove ``chosen_ready``     serious   The second driver was removed.          ``make lint`` in CI     fixed
      from a continuous assignment and from               ``verilator --lint-only -Wall`` stops
      the constant of an ``always_comb``                  on every warning but unused bits.
      block. Verilator simulated the first,
      Yosys built the second, so the
      synthesized block never replayed.
R18   Placed at SS, single-cycle paths of       serious   Park slots registered at the miss       place-03, place-04,     closed
      the first RTL crossed the block: a                  engine, a reset register per unit,
      park slot 250 um to the miss engine                 ready outputs from local registers,
      and its arbiter (-807 ps), the core                 a registered in-order head, the token
      reset from one flop, ready outputs                  check spread over two clocks and a
      from a merged init flop, and the                    two-level replay choice.
      128-way replay choice.                                                                      sign-off ``slack``
====  ========================================  ========  ======================================  ======================  =======

The items R10, R11 and R18 were closed by the routed run signoff-07, the
layout of release 1.0. R10: the hit latency is 7 on every bank on the RTL
and on the routed netlist (``make checks-rtl`` and ``make checks-netlist``),
and sign-off reads setup at SS at +6.4 ps on the extracted wires with no
failing endpoint. R11: sign-off's clock arrivals put the mean ``clk_axi``
insertion 6.8 ps before that of ``clk`` at SS and 7.0 ps before it at FF,
within 30 ps. The implementation report's ``clk_axi`` hold skew of 34.9 ps
at SS is a tree target of its own and stays in ``signoff/pending``. R18: the
single-cycle paths of the cut units meet setup at SS with the same +6.4 ps.

Before that, after the routed run signoff-02, the items stood as follows. R10: the
hit latency is 7 on every bank on the RTL and on the routed netlist, but
setup at SS misses by 65.9 ps on 471 endpoints with extracted parasitics,
so the item stays open. R11: the mean ``clk_axi`` insertion is 3.9 ps from
that of ``clk`` at SS but 45.8 ps early at FF, so it stays open; the tree of
run cts-03 (variant D, not yet in the flow) brings it within 4.1 ps at both
corners on placement estimates. R18: the worst setup path of signoff-02
runs from ``epoch`` to ``miss_queue.old_epoch_present``, and the item stays
open with R10.

2.1 Review of the clock tree and the power grid
-----------------------------------------------

The tree of run cts-04 and the grid of run ir-01 change the clocking plan
and the floorplan, so they were reviewed once more in the same way. The
review took as its input only the requirements and implementation document
sections 5, 10.1, 10.3, 10.4 and 10.8, and worked each case by hand or with
a resistive model of one supply net, without running a tool. The findings are
listed below. "open" marks a case that the next sign-off run decides.

====  ========================================  ========  ======================================  ======================  =======
Item  Failing case                              Severity  Fix                                     Cover                   Status
====  ========================================  ========  ======================================  ======================  =======
R19   Only one M6 strap of each net crosses     serious   Not needed. Sign-off reads the worst    sign-off ``ir`` of      closed
      ``governor.config_sram`` (6.0 um tall,              drop at ``governor.config_sram``,       signoff-03
      M6 every 5.4 um), so its 6.0 mA climbs              14.5 mV on VDD (2.08%) and 15.0 mV
      eleven two-cut V5 vias: at least 6.1 mV             on VSS (2.14%), against 21 mV, as
      in M5 and V5 against 1.0 mV budgeted,               OpenROAD's 15.2 mV of ir-01 had
      and 20.9 / 21.7 mV in all in the                    predicted; the hand model was 6 mV
      review's model, at the 21 mV limit.                 high.
R20   Section 10.8 gave M9 pairs every 21.6     minor     Section 10.8 follows section 5.         this document           fixed
      um after the grid moved to 7.2 um.
R21   The floor of section 10.1.1 is that of    minor     The floor of the chosen topology is     cts-04                  fixed
      a straight line. The tree has nine                  given beside that of the line.
      BUFx16f stages to every tap, four of
      them driving two branches, so its
      floor is about 384 ps at SS.
R22   With the insertion of cts-04 (442 ps at   serious   Made by repair. With the clock derate,  sign-off ``slack`` of   closed
      SS), 5% OCV on the part of the tree                 setup at SS reads +6.4 ps on the        signoff-07
      below the root costs about 30 ps of                 extraction, and hold +3.0 ps at FF,
      every path, against the 25 ps that the              (signoff-07). The
      specification's setup budget books.                 derate's cost stays as measured on
                                                          signoff-03 (implementation 10.1.1).
R23   Clock pins that the estimate put at 44    serious   Drivers of two or three loads are held  sign-off ``clocks`` of  closed
      to 50 ps read up to 70 ps at SS once                to 40 ps, and the ECO sizes every       signoff-07
      extracted in signoff-02, so a 48 ps                 clock driver over 75 ps at SS on the
      target may miss 60 ps at SS.                        extracted wires (implementation 10.1.2
                                                          and 10.4). Every clock pin reads at
                                                          most 57.68 ps at TT on the routed
                                                          wires (signoff-06 and signoff-07),
                                                          while the implementation report reads
                                                          75.0 ps at SS at the worst clock tree
                                                          pin.
R24   The ECO stage times a changed net         minor     Every changed net gets a Steiner        eco-02's netlist        fixed
      without wire load until it is routed; a             estimate fitted to eco-02's extraction  against ``finish``
      rerouted leaf clock net would look                  (implementation section 10.4); the      (section 10.4)
      about 8 ps early against a 3 ps margin.             clock network stays out of repair.
R25   The ECO's Steiner estimate gives a        serious   Repair runs in passes, with the SPEF    ``finish`` and sign-    closed
      changed net 0.55 of its extracted wire              read again between them (b82f33e),      off of signoff-07
      delay, and a resized driver's nets lose             swaps no pins, and runs in three
      their extraction. The ECO of signoff-04             rounds, each on the extraction of the
      read +3.9 ps where ``finish`` read -40.4            round before. Slew and hold are mended
      ps.                                                 last by explicit edits judged on the
                                                          extraction (``eco_fix``, 2573103).
                                                          ``finish`` and sign-off read setup
                                                          +6.4 ps at SS, hold +3.0 ps at FF and
                                                          no slew over its limit.
====  ========================================  ========  ======================================  ======================  =======

The review found the M4 bars (3.45 mV against 3.5 mV), the cells far from
a bump (at most 9.6 mV), the M7 straps against routing (24 of 42 tracks
left, signal use under 1%), the route stage's hold margin (15 ps against
losses of 13.2 and 11.8 ps) and the mean ``clk_axi`` offset (-2.8 and
-2.9 ps) within budget. It could not decide the port register skew on
placement figures (23.3 ps plus 14 ps for routing, 37.3 ps against 44.45 ps,
or 45.4 ps if sign-off derates a register against an underated mean).

2.2 Review of the release 1.1 clock tree
----------------------------------------

The first plan for the tree of release 1.1 replaced the trunk and the
H-tree by a spine from the west pin, four BUFx16f stages 130 um apart, with
the earlier taps delayed to the latest by BUFx12 stages and the builder's
tap trees below. It was reviewed in the same way, with only the
requirements, that plan and implementation sections 10.1.1 and 10.1.2 as
input, without running a tool. Runs cts-05 and cts-06 then measured the
spine, and the plan was changed to the H-tree of section 10.1.4. The
findings and their outcome are listed below.

====  ========================================  ========  ======================================  ======================  =======
Item  Failing case                              Severity  Fix                                     Cover                   Status
====  ========================================  ========  ======================================  ======================  =======
R26   If ``clk_axi`` came from a divider on     minor     None needed: ``clk_axi`` enters at its  implementation report   open
      the ``clk`` tree, its insertion would               own west-edge port, generated outside   of the closure run,
      be that of ``clk`` plus the divider's               the block, and its replica starts at    ``clk_axi`` mean less
      clock to output plus its own tree,                  that port. The plan says so.            ``clk``'s
      about 300 ps late.
R27   The west taps make up about 55 ps of      serious   The spine was dropped. Run cts-05 left  cts-05 and cts-07       closed
      spine wire, which is the same at both               tap 0 at +36.2 ps at SS and -7.9 ps at  ``balance_taps``
      corners, with BUFx12 stages, which                  FF, with a BUFx12 stage of 15.0 ps at
      scale with the corner. Balanced at the              SS and 7.1 ps at FF. The tree of
      worse corner, taps 0 to 9 end +2.5 to               release 1.1 gives every tap the same
      +13.2 ps at SS and -2.5 to -11.5 ps at              wire and stages from the pin, and the
      FF.                                                 taps of cts-07 end within 6.4 ps at
                                                          both corners.
R28   Each tap's delay chain is its own, so     serious   The spine was dropped. In the H-tree    closure run, hold and   open
      neighbouring west columns share only                neighbouring taps share the path down   hold buffers against
      the pin and the first spine stage, and              to their common branch, as in release   signoff-07
      the 5% derate on about 270 ps of                    1.0.
      unshared path costs about 27 ps of
      setup and 17.5 ps of hold at FF.
R29   The spine's 184 ps is that of an          serious   The spine was dropped. Its 130 um       cts-05 tree stage       closed
      unloaded line, but it also carries the              stages read 80 to 84 ps of slew at SS
      tap and chain inputs ahead of the east              with their five loads; the tree keeps
      tap, at about 7.9 ps per fF of input                stages of about 90 um (implementation
      per tap.                                            section 10.1.1).
R30   The ECO sizes a clock driver over 55 ps   minor     None in the flow. The skew is read      implementation report   open
      on the extracted wires and does not                 again on the extraction.                of the closure run
      balance again. A detour net of 111 ps
      brought to 55 ps moves its registers
      about 17 ps earlier.
R31   The 30 ps skew target is out of reach:    serious   Listed as a miss unless the closure     implementation report   open
      tap means within 11 ps, leaves within               run reaches it (implementation          of the closure run,
      +-12 ps and 30.5 ps of leaf stage                   10.1.4). Estimating the leaf nets on    ``signoff/pending``
      spread sum to 65.5 ps; cts-07 read                  M2 and M3, sizing on global-route
      64.3 ps on the estimate and 73.9 ps on              parasitics and a balanced two-level
      the global route, since every clock                 tap tree are the causes' fixes and are
      net is estimated on M6 and M7 while the             left for a later release, since the
      leaf nets route on M2 and M3 at 2.6                 three variants of this one are spent.
      times the resistance.
R32   The trim cannot reach +-12 ps: moving a   serious   None in this release. The closure       tree stage summary of   open
      late leaf up a 39.4 ps level overshoots             run's tree summary reports the slew     the closure run
      for any leaf under 19.7 ps late, a                  after the second trim and the leaf
      leaf late at SS but under 12 ps at FF               offsets.
      is never moved, and the second trim
      adds loads to drivers already sized.
R33   A wire-limited clock net cannot be        serious   None in the ECO: sizing is its only     implementation report   open
      brought to 55 ps at FF by sizing: the               clock repair. The closure run's         of the closure run
      75.5 ps FF pin of signoff-07 keeps at               extracted slews decide, and a net
      least 66.5 ps of wire slew with any                 left over 60 ps stays a listed miss.
      driver.
R34   A miss waits while ``ats_req_ready`` is   serious   A request is sent at its transfer on    ``+test=faults``        passes
      low. Its request counts as sent from its            ``ats_req``. A committed entry stays
      commit into the ATS queue, so a stray               in WAIT_ISSUE, queued, until then, the
      completion for its id is taken as its               ATS queue holds one request of a
      translation, an invalidation accepted               function at most, the stale mark
      before the transfer marks it stale,                 leaves out the request transferred
      ``FUNC_STAT`` counts it, a row write                after acceptance, and a ``FUNC_CFG``
      answered meanwhile does not bind it, and            write response waits for the
      after backpressure a function sends more            function's queued request.
      than its token bound at the port.
R35   Port 1 stops draining with deferred       serious   Deferred heads are found by round       ``+test=faults``        passes
      heads parked. The retry pointer steps               robin over the registered deferred
      past every head while one retry is in               heads, several retries can be in
      flight, so heads a few descriptors                  flight, and failing retries are
      behind port 1's are never retried and               spaced four clocks apart.
      other ports hang until port 1 drains.
      One retry every six clocks also refills
      the tracker slowly from a backlog.
R36   Two functions with burst 0, or a rate of  serious   A function allocates only for           ``+test=faults``        passes
      one token in 4095 clocks, or two ports              requests that it has tokens for, and
      that stop draining, hold every tracker              every port keeps ``TRACKER_ENTRIES``
      entry. A miss of another function on                / 8 entries that the other ports
      another port is never answered until                cannot take. This replaces the port
      the rows are written or the ports drain.            rule of R4, and R42 keeps the reserve
                                                          for starved ports only.
R37   A posted hit held for order in the        serious   Results pass a held posted result,      ``+test=faults``        passes
      in-order stage holds every result behind            unless they are posted results of its
      it, so non-posted hits of other streams             stream, a held result parks once other
      take up to 56 clocks instead of 7.                  work waits, and a replay waits in a
                                                          hold until a clock without a direct
                                                          answer.
R38   Misses at full rate on all four ports     serious   A register access that waits for the    ``+test=faults``        passes
      read the configuration SRAM in every                SRAM holds parks and retries out of
      clock, so a ``FUNC_CFG`` read gets no               M0, so M1 leaves it a clock within two
      clock and is never answered.                        clocks.
R39   A port that stops draining merges its     serious   A DONE entry whose waiters are all of   ``+test=faults``        passes
      waiters onto other ports' entries,                  other ports counts for no port, and a
      which stay in DONE and count against                DONE entry held through a 128-clock
      their owners, so the other ports' new               period without a replay is dropped
      misses wait until it drains.                        while a miss waits for an entry. Its
                                                          waiters are deferred.
R40   An entry whose tokens a row write takes   serious   An entry that has not committed         ``+test=faults``        passes
      away, or that must request again after              withdraws at its commit check when its
      an invalidation, keeps its entry                    function gains no token within 16
      without a token and counts against its              clocks or is at its cap. It is
      port, so the port's other functions                 dropped and its waiters are deferred.
      wait for it.
R41   A function sends at half its rate: a      serious   Allocation counts the tokens due        ``+test=faults``        passes
      miss allocates only once a refused                  within 16 clocks, an entry is checked
      retry has shown its token, and then                 for issue in every clock, so its
      passes the miss and issue pipelines.                request commits in the clock its
                                                          token is due, and failing retries are
                                                          no longer spaced apart (R35).
R42   Two ports reach only three quarters of    serious   The reserve is kept only for a          ``+test=faults``        passes
      the tracker, because every port's                   starved port, one below its reserve
      reserve is kept even while it has no                whose miss found no free entry. Drops
      miss.                                               (R39, R40) keep the other ports
                                                          going.
R43   A starved mark outlives the miss that     serious   A port is starved only while it is      ``+test=faults``        passes
      set it: a port whose refused miss                   below its reserve and a miss refused
      merges, or is answered ``DISABLED``,                for want of an entry heads one of its
      keeps the other ports to their reserve              lists, whatever ends the wait.
      for 1,024 to 2,048 clocks, so two ports             Preemption pressure holds only while
      reach a quarter of the tracker.                     such a miss waits.
R44   A register read that arrives after a      serious   The governor answers the held write     ``+test=faults``        passes
      ``FUNC_CFG`` write has been taken waits             once its hold ends and marks it held
      for the write, which waits for a                    until no request of the function is
      request of its function presented on                queued; the AXI slave keeps only the
      ``ats_req``, so the read is not                     write response and write channel
      answered while ``ats_req_ready`` stays              back, and takes reads meanwhile.
      low (interface 5.4).
====  ========================================  ========  ======================================  ======================  =======

R31 to R33 come from a second review of the changed plan (implementation
10.1 to 10.1.4), given the requirements and those sections alone. It also
found two faults of the documents, which were fixed: the stage counts
named the tap in one place and not in another, and the arrivals of
``scripts/clock_tree_stages.tcl`` carry the 5% clock derate that the
implementation report leaves out.

R34 to R44 are faults of the RTL against the interface specification,
found with cases worked cycle by cycle on the bench. R38, R41 and R42 came
with the fixes of R34 to R37, and R44 with the write hold of R34. Each has a test of its own in
``+test=faults`` that failed on the RTL before its fix.

3 Checked and within budget
===========================

The reviews also checked the items below. Where a figure could not be shown
either way from the plan, the table names the check that settles it.

===========================  ==========================  ==========================
Item                         Figure                      Outcome
===========================  ==========================  ==========================
macro area                   17,503 um2                  within the outline
cell area and utilization    46% to 51% after growth     within the outline
pins per edge                specification, section 8.5  within the tracks
wiring across the centre     about 1,100 of 2,100        within the tracks
                             tracks
SRAM read and compares       specification, section      within the cycle
                             10.1
registered port boundaries   551, 417 and 861 ps inside  within the cycle
                             the block
skew at the port registers   not shown either way        clock tree report and
                                                         sign-off timing
static IR drop               not shown either way        sign-off drop check
===========================  ==========================  ==========================

The cell area row rests on the plan's estimate of about 50,000 cells from
19,000 flops. Synthesis in run signoff-01 gave 115,133 cells from 25,221
flops (specification, section 10.4). The ASAP7 mapping gives 4.57 cells a
flop against the plan's 2.63, and the RTL holds 33% more flops than the plan
assumed, some of them from the timing cuts of item R18. The outline was then
derived from the synthesized area at the 47% starting utilization, a core of
543.24 x 132.57 um against the plan's 490 x 122 um (specification, section
8.1). The placed utilization of signoff-01 is 53.0%, fill aside, within the
45% to 57% of the floorplan check.
