.. ============================================================================
.. README.rst    Aosta-TLE run table
.. ============================================================================

==============
Aosta-TLE runs
==============

Each run that decided something is listed below, failed ones too, with the
stage that it reached. Slack is at ss_100C_1v60 in func mode on clk_smp. Area
is the core area. A dash means that the stage did not produce the figure.

====  ===========================  ===============  ========  ========  ========  ========  =====  =========  =========================
Run   Record                       Stage reached    WNS (ns)  TNS (ns)  Hold      Overflow  DRC    Area mm2   Outcome
====  ===========================  ===============  ========  ========  ========  ========  =====  =========  =========================
r01   first_synthesis.rst          synthesis        +0.02     0         --        --        --     --         24,818 cells, plan 37,200
r02   trial_placement.rst          global place     --        --        --        --        --     6.00       stopped: unconstrained
                                                                                                                endpoint
r03   trial_placement.rst          detailed place   +0.401    0         --        --        --     6.00       met, 48.2 % placed
r04   random_start.rst             RTL simulation   --        --        --        --        --     --         reset_sweep failed from
                                                                                                                random starts; fixed
r05   first_mutants.rst            RTL mutants      --        --        --        --        --     --         25 of 30 caught
r06   first_clock_tree.rst         clock tree       -0.557    -0.557    +0.101    --        --     6.00       insertion 3.44 ns > 3.0;
                                                                                                                smp_ready output misses
r07   first_mutants.rst            RTL mutants      --        --        --        --        --     --         29 of 30, 16 of 20
r08   first_clock_tree.rst         clock tree       +0.199    0         +0.101    --        --     6.00       clock targets met at
                                                                                                                estimates, 28 ps spare
r09   first_signoff.rst            full sign-off    -0.153    -0.409    -4.53     5 edges   0      6.00       FAIL: slack, electrical,
                                                                                                                crossings, record
r10   second_signoff.rst           full sign-off    +0.089    0         +0.118    --        18     6.00       FAIL: drc npc.2; open:
                                                                                                                electrical at ss
r11   second_mutants.rst           RTL mutants      --        --        --        --        --     --         29 of 30, 17 of 20
r12   clock_closure.rst            repair stage     -1.076    --        +0.116    --        --     6.00       SRAM inputs at 0.5 ns;
                                                                                                                clk_smp 3.539 ns, skew 0.905
r13   third_signoff.rst            full sign-off    +0.171    0         +0.042    --        0      6.00       FAIL: clocks, electrical
r14   release_signoff.rst          full sign-off    +0.078    0         +0.038    --        0      6.00       FAIL: clocks (slew at tt);
                                                                                                                own clock tree
r15   release_signoff.rst          release bars     +0.078    0         +0.038    --        0      6.00       FAIL: clocks (slew at tt)
r16   fifth_signoff.rst            full sign-off    -0.103    -0.103    +0.080    --        0      6.00       FAIL: slack (1 end); clock
                                                                                                                slew met; pending row left
r17   fifth_signoff.rst            full sign-off    +0.305    0         +0.080    --        0      6.00       FAIL: clocks (port skew
                                                                                                                0.508 ns); pending row left
r18   fifth_signoff.rst            full sign-off    +0.085    0         +0.043    --        0      6.00       PASS (29); own clock tree
                                                                                                                3.478 ns, skew 0.910 ns
r19   fifth_signoff.rst            clean checkout   +0.085    0         +0.043    --        0      6.00       PASS (29), as r18
r20   extraction_compare.rst       extraction only  +0.085    0         --        --        --     6.00       sign-off +10.5 % on
                                                                                                                net3984: diagonal coupling
r21   clock_redesign.rst           full sign-off    +0.142    0         +0.123    --        0      6.00       FAIL: record (area, power
                                                                                                                moved); own clock tree 3.071
r22   clock_redesign.rst           repair stage     +0.191    --        --        --        0      6.00       retries clear the opens;
                                                                                                                flow extraction 3.008 ns
r23   release_1_1.rst              clean checkout   +0.143    0         +0.123    --        0      6.00       PASS (29); own clock tree
                                                                                                                3.071 ns, skew 0.502 ns
r24   release_1_1.rst              release bars     +0.143    0         +0.123    --        0      6.00       PASS (30), release 1.1
r25   clock_redesign.rst           full sign-off    0         0         +0.102    --        0      6.00       FAIL: clocks, electrical;
                                                                                                                own clock tree skew 0.834
r26   clock_redesign.rst           full sign-off    0         0         +0.096    --        0      6.00       FAIL: electrical (slew
                                                                                                                1.515 ns); own checks 9/9
r27   clock_redesign.rst           clean checkout   0         0         +0.095    --        0      6.00       PASS (29); own checks 9/9,
                                                                                                                clk_smp 2.925, skew 0.413
r28   release_1_2.rst              clean checkout   0         0         +0.095    --        0      6.00       PASS (29); own checks 9/9;
                                                                                                                DEF as r27 (rehearsal)
r29   release_1_2.rst              clean checkout   0         0         +0.095    --        0      6.00       PASS (29); own checks 9/9;
                                                                                                                release 1.2 at 510ada9
r30   release_1_2.rst              release bars     0         0         +0.095    --        0      6.00       PASS (30), record 18/18,
                                                                                                                release 1.2
r31   overrun_flag.rst             RTL simulation   --        --        --        --        --     --         word 0 bit 32: release 1.2
                                                                                                                fails 3 runs, new RTL 12/12
r32   release_1_3.rst              change on r29    0         0         +0.097    --        0      6.00       PASS (30, frozen); own
                                                                                                                checks 9/9; 6 cells added
r33   release_1_3.rst              release bars     0         0         +0.097    --        0      6.00       PASS (31), record 18/18,
                                                                                                                release 1.3
r34   overrun_flag.rst             RTL simulation   --        --        --        --        --     --         overrun in a write cycle:
                                                                                                                mutant fails errors, 12/12
r35   release_1_4.rst              full sign-off    0         0         +0.072    --        0      6.00       FAIL record; own clock
                                                                                                                tree 3.013 ns, skew 0.718
r36   release_1_4.rst              repair stage     --        --        --        --        --     6.00       tracker tap 3.02 ns; stopped
r37   release_1_4.rst              repair stage     -0.003    -0.003    --        --        --     6.00       stopped: smp_ready after
                                                                                                                port round
r38   release_1_4.rst              repair stage     -0.003    -0.003    --        --        --     6.00       stopped: smp_ready
r39   release_1_4.rst              repair stage     -0.003    -0.003    --        --        --     6.00       stopped: smp_ready
r40   release_1_4.rst              repair stage     -0.004    -0.004    --        --        --     6.00       stopped: smp_ready
r41   release_1_4.rst              routed           0         0         --        --        0      6.00       port taps early, skew
                                                                                                                0.637 ns (flow)
r42   release_1_4.rst              routed           0         0         --        --        0      6.00       port taps early, skew
                                                                                                                0.637 ns (flow)
r43   release_1_4.rst              routed           0         0         --        --        0      6.00       insertion 3.009 ns, skew
                                                                                                                0.608 (sign-off SPEF)
r44   release_1_4.rst              routed           0         0         +0.107    --        0      6.00       clock check met on
                                                                                                                sign-off SPEF
r45   release_1_4.rst              full sign-off    0         0         +0.114    --        0      6.00       PASS (30, frozen); own
                                                                                                                checks 10/10
r46   release_1_4.rst              release bars     0         0         +0.114    --        0      6.00       PASS (31), record 18/18,
                                                                                                                release 1.4
r47   lost_flag.rst                RTL simulation   --        --        --        --        --     --         word 0 bit 33: release 1.4
                                                                                                                RTL fails 4 runs
r48   lost_flag.rst                RTL simulation   --        --        --        --        --     --         changed RTL 12/12
r49   lost_flag.rst                RTL simulation   --        --        --        --        --     --         write-cycle mutant fails
                                                                                                                at the lost sweep
r50   release_1_5.rst              metal change     --        --        --        --        --     6.00       stopped: slew 6.30 ns
                                                                                                                without the spare buffer
r51   release_1_5.rst              sign-off parts   0         0         +0.114    --        0      6.00       logic 5/5, layout and
                                                                                                                timing 17/17
r52   release_1_5.rst              clean checkout   0         0         +0.114    --        0      6.00       PASS (30, frozen base
                                                                                                                layers); own checks 10/10
r53   release_1_5.rst              release bars     0         0         +0.114    --        0      6.00       PASS (31), record 18/18,
                                                                                                                release 1.5
r54   release_1_6.rst              full sign-off    --        --        --        --        0      6.00       FAIL: parasitics unreadable
                                                                                                                (bracketed pad names)
r55   release_1_6.rst              global place     --        --        --        --        --     6.00       stopped: reset path delay
                                                                                                                on the port latches
r56   release_1_6.rst              full sign-off    0         0         +0.081    --        0      6.00       30 passed, record open;
                                                                                                                own: insertion 3.038 ns
r57   release_1_6.rst              sign-off parts   0         0         +0.084    --        --     6.00       clock check aborted in the
                                                                                                                timer; insertion 2.956 ns
r58   release_1_6.rst              clean checkout   0         0         +0.056    --        0      6.00       PASS (30), power 77.8 mW;
                                                                                                                own checks 12/12
r59   release_1_6.rst              release bars     0         0         +0.056    --        0      6.00       PASS (31), record 18/18,
                                                                                                                release 1.6
r60   release_1_7.rst              detail place     --        --        --        --        --     6.00       stopped: port gate enable
                                                                                                                inverter taken out
r61   release_1_7.rst              sign-off parts   0         0         +0.067    --        --     6.00       timer abort (4 checks);
                                                                                                                own: insertion 3.150 ns
r62   release_1_7.rst              sign-off parts   0         0         +0.009    --        --     6.00       timer abort (4 checks);
                                                                                                                own checks 13/13
r63   release_1_7.rst              clean checkout   0         0         +0.009    --        0      6.00       FAIL: 26 passed, 4 aborted
                                                                                                                in the timer; own checks 13/13
r64   release_1_7.rst              CI, clean clone  --        --        --        --        --     --         ci 11/11; one lane 1,124
                                                                                                                cycles; early run passes
r65   release_1_7.rst              clean checkout   0         0         +0.009    --        0      6.00       OPEN: 26 passed, 4 'tool:'
                                                                                                                rows; views 5/5, compare,
                                                                                                                faults 10/10
r66   release_1_7.rst              CI, clean clone  --        --        --        --        --     --         ci 11/11; one lane 1,124
                                                                                                                cycles; early run passes
r67   release_1_7.rst              clean checkout   0         0         +0.009    --        0      6.00       OPEN: 26 passed, 4 'tool:'
                                                                                                                rows; own checks 14/14
                                                                                                                (clock-pin slew 129.0 ps)
r68   release_1_7.rst              CI, clean clone  --        --        --        --        --     --         ci 11/11; one lane 1,124
                                                                                                                cycles; early run passes
r69   release_1_7.rst              early on final   --        --        --        --        --     --         PARTIAL: sdc 23, constrained
                                                                                                                19, exceptions 3 passed
r70   release_1_7.rst              CI, clean clone  --        --        --        --        --     --         ci 11/11; one lane 1,124
                                                                                                                cycles; early run passes
====  ===========================  ===============  ========  ========  ========  ========  =====  =========  =========================

From r25 on, the WNS that sign-off reports is 0 at the sample
gate's latch, which the reply-window input passes while it is open (time
borrowing); the margin of that path is the NAND's clock gating check (+1.80
ns in r27), and the worst register or port end is smp_ready (+0.052 ns in
r26 and r27).

Synthesis slack is the synthesis tool's own estimate with ideal clocks. Hold is
first timed after the clock tree.
