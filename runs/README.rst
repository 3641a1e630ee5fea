Run records
===========

Each folder holds the record of one place-and-route or measurement run that
decided something, failed runs included, with the figures of the tools and
the fix that followed. The table gives the commit that each run used. Where
a record names no commit, the commit that added the record is given and
marked "(record)".

Three records share the number 06. Their folder names tell them apart, and
other documents cite them by those names.

======================================== ===================================================== ============================================== =============================================================================================================================
Record                                   Subject                                               RTL or flow                                    Outcome
======================================== ===================================================== ============================================== =============================================================================================================================
``01-first-place-and-route``             First place and route, four seeds                     ``da74ff1`` with an edit in the working tree   Pins and clock sites accepted. ``core_clk`` failed on seeds 1 and 3, ``tx_left_clk`` on seed 1
``02-core-clock-closure``                Core clock closure                                    ``f76b9e0``                                    Every built clock met on seeds 1 and 4. ``port_a_rx_clk`` failed on seeds 2 and 3
``03-rates-and-coverage``                Payload rates and line coverage                       ``5244bed``                                    433.4, 433.8 and 672.6 MB/s against 400, 400 and 640. Line coverage 94.4%
``04-receive-clock-margin``              Receive clock margin, place and route                 ``a0d613e``                                    Every built clock met on four seeds. 54 crossings within bounds, bitstream packed
``05-final-rates``                       Rates again, and a failing mixed run                  ``f087fe9`` (RTL of ``a0d613e``)               Rates met. ``full_mixed`` seed 104 failed on a tag reused after a link loss
``06-link-loss-reads``                   Reads queued across a link loss                       ``141c97c``                                    Engine fixed. ``full_mixed`` seeds 104 to 106 passed
``06-shared-verification-scripts``       Shared plant script, unit harness and netlist build   ``68ffb66`` and the changed tree               Every verdict the same before and after
``06-trace-out-of-context``              Trace and SDRAM units out of context                  ``1dc0fa0`` (record)                           Every unit above its target after the fixes, the ring and controller at 142.71 MHz against 133
``07-usb-write-rate``                    USB write strobe and write rate                       ``e2654aa`` (record)                           Strobe rule fixed, 625 pin violations to 0. Readout 29.6 MB/s, below the 40 MB/s aimed at
``08-trace-integration``                 Trace unit at the top level                           ``5838779`` (record)                           Ring compared with the events in every run. ``error_link_loss`` and ``reset_sdram_clk`` failed
``09-trace-timing-and-release``          Trace admission timing and release runs               ``e47a34c``, lists at ``612fff3``              ``core_clk`` met. ``sdram_clk`` met on seed 2 only. Full list passed
``10-routed-io-budgets``                 Routed I/O delays of the SDRAM and USB budgets        ``e47a34c``                                    Every I/O register beside its pad on four seeds. Three routed items added to the budget
``11-usb-write-rate``                    USB write rate, second attempt                        ``50ade02``                                    Failed, a one-edge refusal broke every readout. RTL left as it was
``12-routed-crossings``                  Routed crossing check on the whole design             ``dffe029``                                    16 failures, all in the check's name matching. Passed after the fix
``13-ci-time``                           CI stage and case times                               ``4f1e88d``, stages on the RTL of ``e47a34c``  CI took 23.0 minutes against 20. The new order was estimated, not measured
``14-usb-write-rate``                    USB write rate, third attempt                         ``4bb638e`` (record)                           One byte per clock, 59.6 MB/s. ``unit-control-rate`` passed
``15-duplicate-completion``              Duplicate completion check out of context             ``8661193`` and the change                     ``completion_reorder`` met 67 MHz (102.54). ``port_engine`` missed it before and after (64.91, 64.16)
``16-abort-of-1024-units``               Abort frame of a 1024-unit command                    ``28d20cf``                                    ``t5_abort_1024_units`` passed with 1024 units in its abort frame
``17-netlist-smoke``                     Netlist smoke test on the SDRAM data pads             ``8d4452a``                                    ``smoke_a`` and ``smoke_both`` passed on the netlist
``18-reset-domain-crossings``            Reset-domain crossings removed from the consumers     ``dbba297`` (record)                           Nine boundaries marked "No" fixed. ``make cdc`` and the 38 CI cases passed
``19-release``                           Release runs of the closed image                      RTL ``5a85961``, place and route ``1c05132``   Every clock met on four seeds. Full list 16 of 16, coverage 91.5%
``20-reset-domain-rows-and-mtbf``        Reset-domain rows and synchronizer MTBF               seed 1 of ``1c05132``                          Four "Not shown" rows followed in the RTL. Every class above 1e18 years at assumed flop figures
``21-routed-checks-four-seeds``          Routed crossing and I/O budget checks on four seeds   ``1c05132``, unchanged to ``48772b4``          Every clock met with hold on four seeds. Both routed checks passed on each seed
``22-sgl-small-blocks-and-ring-wrap``    SGL small-block rate and trace ring wrap              ``f90c99c``                                    Small SGL blocks gave 184.6 and 147.4 MB/s, below 400. The small ring wrapped and compared
``23-unchecked-items``                   Checks for four unchecked items                       ``5a85961``                                    Four checks added. The trace registers failed before initialisation until ``2348745``
``24-unit-timing``                       Host link transmitter and port engine out of context  ``a20aae3`` (record), in ``d8d5bab``           Both units met a third above their clocks on seeds 1 to 3, by little
``25-release``                           Release runs of ``d8d5bab``                           RTL ``d8d5bab``, flow ``e272d6d``              Every clock met on four seeds without regions. ``make mtbf`` failed on seed 1
``26-mtbf-from-the-timer``               Synchronizer MTBF from nextpnr's own delays           ``d8d5bab``, scripts of the record             Agrees with the timer. Seeds 1 to 4 pass, weakest 2.26 ns, 2.9e7 years
``27-floorplan-and-regions``             Floorplan tables and the transmitter regions          seed 1 of ``d8d5bab``                          Five cells held across two boxes. Freed boxes lose ``tx_left_clk``; no regions
``28-sdram-clock``                       Why ``sdram_clk`` fell to 123.43 MHz                  ``d8d5bab`` and variants                       Cause: review C3's gate on the readout ready. Not fixed
``29-sgl-small-blocks-bound``            SGL small-block bound and limit                       walker of ``f642d73``                          205.3 and 162.8 MB/s. 400 MB/s between 554 and 757 bytes
``30-planted-equivalence``               Planted bugs P01 and P09 on their module alone        RTL ``2650a4a``, scripts ``cb789fa``           P09 proved equivalent. P01 not equivalent, a listed miss
``31-overlapping-completion``            Overlapping completion pieces                         ``91cba53``                                    Overlap counted by new blocks. ``port_engine`` 67.15, 61.52, 65.25 MHz
``32-release-1.0``                       Release 1.0, one ``make full`` on a clean clone       ``6790838``                                    Full pass. Every clock met with hold on four seeds, full list 20 of 20, coverage 91.6%
``33-release-1.1``                       Release 1.1 with SGL Bit Buckets, one ``make full``   ``5168fbe``                                    Full pass. Full list 23 of 23, coverage 91.9%, walker unit 5,322 against 5,457 LUT4
``34-transmit-path``                     Transmit path margin, port A and the back end         ``8ee6775`` and ``eb2c424``                    ``host_link_tx`` 178.7 MHz at worst against 167. Seed 2 ``tx_left_clk`` 125.36 to 134.41 MHz
``35-port-engine-timing``                Port engine out of context at 67 MHz                  ``7948d8d``                                    Met on seeds 1 to 3 at 69.32, 70.44 and 67.81 MHz, by 1.2% on seed 3
``36-closure-margin``                    Closure margin of every clock, whole design           ``0f0436f``, ``a9f6926`` and an edit           Not met. ``core_clk`` misses on seed 4 and ``tx_left_clk`` on 1 and 4. Receive clocks fixed
``37-release-checks``                    Closure margin, growth bar and planted-fault stages   RTL of ``f22df33``, checks of the record       Both releases miss the 5% margin. The planted-fault targets caught 7, 33, 22 and 8 of as many
``38-link-diagnostics-cost``             Cost of the link bring-up diagnostics, synthesis      ``f23659a``                                    +1,913 LUT4 and +1,720 flip-flops against release 1.1
``39-diagnostics-planted-bugs``          Planted bugs P18 to P22 on the diagnostics lines      ``0f0436f``, table ``601cbd0``                 P19, P21, P22 caught. P18, P20 escaped. Seven CI cases fail unplanted
``40-release-1.2``                       Release 1.2 with link diagnostics, one ``make full``  ``d090e30``                                    Margin, MTBF and probe faults failed. Full list 25 of 25, coverage 92.6%, seed 4 ``core_clk`` 49.24
``41-eye-search-cost``                   Eye search position rule, unit timing and cost        ``2ad7ede``                                    ``pad_clock`` 167.7 to 171.3 MHz against 167 on seeds 1 to 3. +379 LUT4, +288 flip-flops
``42-credit-lock-placement``             Credit lock synchronizer kept beside its loads        ``b366698``                                    ``tx_left_clk`` 149.72 MHz at worst on four seeds. ``core_clk`` misses the bar on seed 4 (50.66)
``43-prp-chain-rate``                    Rate of ``prp_chain_4mb``, 682.0 against 559.3 MB/s   ``5168fbe`` and the RTL of ``d090e30``         Not the RTL: 682.0 and 681.9 MB/s on one command stream. ``175e04c`` and the skews moved the stream
``44-eye-search-status-change``          Eye search through a status change, with jitter       ``429415f`` merged in ``0195d7c``              Directed cases pass, status cases fail on release 1.2. CI 59 of 59, P23 to P25 caught
``45-planted-baseline``                  Planted-bug baseline on the unplanted tree            ``57bbc69`` and ``1bbbfa5``                    ``pins-check`` failed in every copy. P02, P04, P16 caught. CI modelled at 20.3 minutes, not measured
``46-drain-replay-timing``               Drain arbiter replay choice out of context            ``f60312c`` and ``4dba0d2``                    Replay arithmetic off the frame choice, 97.13, 90.14 and 98.61 MHz against 67. Whole design not rerun
``47-tag-loop-range-check``              Tag loop range check a clock early, out of context    ``abfb013``                                    ``port_engine`` 71.83, 70.95, 74.62 MHz against 69.32, 70.44, 67.81. Whole design not routed
``48-diagnostics-coverage``              Link diagnostics that no test reached                 RTL ``f60312c``, testbench ``ac2a091``         P18 caught, P20 still missed. CI list 55 of 55 with the new case
``49-closure-margin-1.3``                Closure margin of the three timing changes            ``869c7a0`` + ``300fd37`` + ``4340c4e``        Every clock above its bar on four seeds; a region stalled the legaliser, so the flops are bound
``50-release-1.3``                       Release 1.3 candidate, one ``make full``              ``38b53a7``                                    Margin met on four seeds. Four-state and diagnostics faults failed, fixed after
``51-release-1.3``                       Release 1.3, one ``make full``                        ``9279721``                                    Margin met on four seeds, ``core_clk`` 52.55 at worst. ``ooc-release`` failed on the receiver alone
``52-receiver-out-of-context``           Host link receiver out of context, six seeds          ``9279721``, ``38b53a7`` and one change        154.25 to 177.43 MHz against 167 on two equal netlists. The change did not move the spread
``53-planted-rows-ci-time``              Planted rows' early builds and first cases, CI time   ``b473011``, ``e414ea8`` and ``001cee1``       Clean-clone CI 1,203, 1,276 and 1,217 s against 1,488. The CI list's own run is the longest chain
``54-receiver-out-of-context-attempts``  Host link receiver out of context, two more changes   ``f395ba0`` and ``c43bb4d``                    171.61 to 187.69 MHz on seeds 1 to 6 against 154.25 to 168.69. Both changes kept
``55-completion-split-rtl``              Completion split check, out of context and cost       ``5bb0d9f``                                    ``port_engine`` 68.94, 69.43, 73.23 MHz against 67. ``error_oversize_completion`` fails its count on seeds 1 to 3
``56-completion-split-tests``            Completion split rule and whole-payload count tests   RTL ``9279721``, testbench ``9831c71``         Legal shapes pass on release 1.3 RTL. The split and oversize groups and both cases fail there
``57-minimum-window-boundary``           Eyes of exactly 10 and 11 taps, minimum off by one    RTL ``9279721``, testbench ``1414db7``         Both cases pass on three seeds. A receiver minimum of 10 or 12 fails one of them
``58-plant-script-baselines``            Plant scripts' checks run once on the unplanted tree  RTL of ``474c79e``, scripts of ``ac5d98a``     Each script stopped on a check broken in a copy, and every catch count held. ``load_into_reset`` was caught by a passing line
``59-ci-list-chain``  CI list's own buil d and cases, CI time  ``8e30842``, ``66015ab`` and `` b40d64e``  CI 697 and 715 s in quiet clean-clo ne runs, 1,379 and 1,410 s at load 17 to 38. 24 of 24 rows caught
``60-core-clock-seed-2-cause``           Why release 1.3 seed 2 gave 52.55 MHz                 ``9279721``                                    Port A's engine split across the die. The slot update crossed it twice, 8.83 of 19.03 ns
``61-core-clock-slot-path``              Reorder's finish owner a clock early, four seeds      ``e5ee193``                                    ``core_clk`` 59.92, 59.92, 54.48, 61.58 MHz. Seed 3 misses 55 on a reset path across the die
``62-port-engine-regions``               Port engine and back-end regions, four seeds          ``e5ee193`` with regions of ``4c9447d``        ``core_clk`` 64.24, 64.91, 59.74, 61.63 MHz, margin met. ``sdram_clk`` 105.81 at worst
``63-merged-core-clock-round``           Core clock round on the merged netlist                ``66015ab``                                    Margin met on four seeds, ``core_clk`` 55.28 and ``sdram_clk`` 105.13 at worst. An SDRAM region cost ``core_clk`` a seed
``64-top-level-faults``                  Six faults seen at the pins, causes and tests         ``c76b446``, testbench at ``ae00179``          Each fault mended, its new cases fail on ``53534f2`` and pass. ``port_engine`` 68.88 MHz at worst out of context
``65-sdram-controller-region``           SDRAM controller region on the merged netlist         ``93f2773``, region of ``0082ab5``             Without it ``sdram_clk`` fails seed 2 (96.92 MHz). With it every target met, ``sdram_clk`` 104.89 and ``port_b_rx_clk`` 128.24 below their bars
``66-release-1.4``                       Release 1.4 run                                       ``0082ab5``                                    Every stage passed but ``margin-check``: ``sdram_clk`` 104.89 and ``port_b_rx_clk`` 128.24 MHz below their 5% bars, ``core_clk`` 60.22 MHz at worst
``67-trace-ring-region``                 Trace ring held beside the SDRAM controller           ``fe0557f``, region of ``053d891``             Margin met on four seeds, ``sdram_clk`` 114.89 MHz at worst, ``port_a_rx_clk`` 134.28 and ``port_b_rx_clk`` 135.89 at worst
``68-receiver-depth-trial``              Receiver training logic cut, four seeds               ``d488307`` with the trial's patch             Receive clocks 134.99 MHz or more, but ``core_clk`` 54.95 and 53.52 on two seeds. Not taken
``69-release-1.5``                       Release 1.5 run                                       ``df39072``                                    Margin met on four seeds, ``core_clk`` 59.42 MHz at worst. ``routed-checks`` fails seed 3's USB enable route, 4.164 ns against 4.00
``70-usb-enable-lut-region``             USB enable LUTs beside their pads, four seeds         ``df39072`` with the trial's patch             Margin, routed and MTBF checks pass on four seeds, USB enable route 2.775 ns at worst. Taken in release 1.6
``71-release-1.6``                       Release 1.6 run                                       ``9913f6d``                                    Every stage passed: margin met on four seeds, ``core_clk`` 60.02 and ``port_b_rx_clk`` 134.90 MHz at worst, USB enable route 2.775 ns at worst
======================================== ===================================================== ============================================== =============================================================================================================================
