.. ===========================================================================
.. runs.rst  table of flow runs
.. ===========================================================================

=============
htd: run list
=============

Each row is one flow run that decided something, with its record beside this
file. Timing is setup at the slow corner (1.08 V, 125 C) in func mode with
placement parasitics and ideal clocks until a clock tree is built, and
sign-off's figure on extracted parasitics from r07 on. Hold is at the
same corner, or the worst of all corners from r14 on. Run r13's figures are the repair stage's reading of its routed
database before repair, and run r16b's its reading after its best trial, since sign-off did not run on them. Overflow is the global placer's share of overflowed tiles (r01)
or its final weighted congestion (r02) until global routing is run.

===== ========== ============ ======== ========= ======== ========= ==== ============ =============================
Run   Commit     Stage        WNS (ns) TNS (ns)  Hold     Overflow  DRC  Area         Decided
===== ========== ============ ======== ========= ======== ========= ==== ============ =============================
r01   1e881ed    placement    −1.723   −107.098  −0.739   20%       n/a  54.6%, 5.24  quantizer needs two stages;
                                                                         mm² core     core corrected to synthesis
r02   19c3e4f    placement    −0.304   −3.473    −0.735   1.20      n/a  54.6%, 5.24  within 5% of the period;
                                                          weighted       mm² core     drain fields to register
r03   19c3e4f    global route −0.091   −0.312    −0.021   0         n/a  r02's        channels route; repair at
                                                                         database     global route; LIB branch
r04   52ec981    placement    −0.523   −6.471    −0.737   n/a       n/a  62,988       drain paths gone; FMA stage
                                                                         cells        one is next
r05   299d9f5+   placement    −0.519   −13.418   n/a      n/a       n/a  as r04       four FMA slices no gain;
                                                                                      not kept
r06   3c0cb54    placement    −0.043   −0.043    −0.739   n/a       n/a  55.3%, 5.24  FMA zero test off the
                                                                         mm² core     multiplier path; goal met
r07   3c0cb54    GDS, trial   −0.997   n/a       −0.133   0         n/a  57.6% after  outline resized; tie and
                 sign-off                                                tree         scan_out fixes
r08   d931a49    GDS,         −1.430   −9.420    −0.123   0         16   52.6%, 5.77  misses listed; repair on
                 sign-off                                                mm² core     routed database next
r09   d931a49    repair on    −0.046   −0.134    +0.048   n/a       18   52.7%, 5.77  hold, clock slew, fanout and
                 routed                                                  mm² core     offgrid closed; router
                 database,                                                            patches lost (routing
                 sign-off                                                             check); fresh-session
                                                                                      detailed route next
r10   bb4a1b8    repair round −0.299   −1.457    +0.057   n/a       0    r09's        patches kept (142,496);
                 on r09's                                                database     routing and DRC clean;
                 database,                                                            electrical 1 pin; setup
                 trial                                                                lost on long nets, so weak
                 sign-off                                                             drivers are strengthened
r11   2648a29    clean        −0.178   −0.178    +0.031   0         0    52.5%, 5.77  estimates now read −0.021
                 rebuild,                                                mm² core     ns routed (r08: −1.430);
                 repair round                                                         round 2 stopped (EST-0104);
                 1, sign-off                                                          port path timed 0.146 ns
                                                                                      better by the repair stage
r12   4cb8bf6    repair round +0.056   0         +0.051   n/a       0    52.5%, 5.77  setup and hold closed; one
                 2 on r11,                                               mm² core     SRAM output 0.13 fF over its
                 sign-off                                                             limit; electrical margin next
r13   c3a9234    clean        −0.021   n/a       −0.035   0         n/a  as r11       12 threads repeat r11 to the
                 rebuild to                                                           routed database (90 min);
                 repair round                                                         13 drivers near their limit
                 1 (stopped                                                           and 6 SRAM outputs buffered;
                 in round 2)                                                          round 1 read −0.027 ns setup,
                                                                                      +0.001 ns fast hold
r14   413be58    clean        +0.154   0         +0.043   0         0    52.5%, 5.77  whole chain in 2 h, nothing
                 rebuild, two                                            mm² core     by hand; setup, hold and
                 repair                                                               electrical closed; only the
                 rounds,                                                              die_aspect limit open
                 views,
                 sign-off
r15   72bcb58    clean        −0.288   −2.028    +0.014   0         0    52.6%        synthesis not repeatable:
                 rebuild of                                                           other netlist misses setup
                 the release,                                                         on LIB-to-FMA paths; rebuilt
                 sign-off                                                             models fail on its layout
r16a  23da166    clean        −0.682   −8.157    +0.008   0         n/a  n/a          synthesis repeats; the
                 rebuild, two                                                         second repair round strung
                 repair                                                               27 buf_1 in series on one
                 rounds,                                                              path; chain removal on the
                 sign-off                                                             routed database next
                 (stopped)
r16b  2afe1f7+   repair stage −0.053   n/a       +0.014   n/a       n/a  r16a's       removing chains on the
                 trials on                                               routed       routed database stops the
                 r16a's                                                  database     global router (GRT-0703);
                 routed                                                               setup repair there without
                 database                                                             buffers
r16c  2afe1f7+   repair with  −0.018   −0.018    +0.014   0         0    52.8%        one weak nand3_1 buffered;
                 weak drivers                                                         next weak driver misses by
                 to 0.5 ns,                                                           0.018 ns on the same path
                 sign-off
r16   ec0de5a    clean        +0.069   0         +0.013   0         0    52.8%, 5.77  setup and hold closed at
                 rebuild, one                                            mm² core     every corner; weak drivers
                 repair round                                                         to 0.4 ns; only rebuilt
                 (the second                                                          (r14's models) failed and
                 found no                                                             die_aspect open
                 miss),
                 views,
                 sign-off
r17   0973ce9    uninter-     +0.069   0         +0.013   0         0    52.8%, 5.77  SIGNOFF PASS from one clean
                 rupted clean                                            mm² core     command and with --release;
                 make signoff                                                         layout byte-equal to r16's;
                 and release                                                          release 1.2
                 run
r18   03035ec    clean        +0.276   0         +0.018   0         0    52.6%, 5.77  LIB zero flag, converter and
                 make signoff                                            mm² core     FMA rounding without ripple
                 of the RTL                                                           chains; only rebuilt failed
                 change                                                               (release 1.2's models)
r18b  263e91d    clean        +0.276   0         +0.018   0         0    52.6%, 5.77  r18 repeated byte for byte;
                 make signoff                                            mm² core     SIGNOFF PASS from make
                 with r18's                                                           signoff and --release;
                 models                                                               release 1.3
r19   e240462,   hot-spot     +0.312   0         +0.036   0         0    r20's core   4 straps and 58 complete
      repeated   stage on two                                                         stacks in the planted regions;
      at a22f3ed planted                                                              drop 0.01 to 0.09 mV lower,
                 regions,                                                             no timing lost; sign-off's
                 sign-off                                                             layout checks pass
                 checks
r20   a22f3ed    clean        +0.276   0         +0.018   0         0    52.6%, 5.77  r18b's layout and figures
                 make signoff                                            mm² core     from an empty folder; SIGNOFF
                 and release                                                          PASS from make signoff and
                 run                                                                  --release; release 1.4
r21   bace5fb    spare        +0.294   0         +0.032   0         0    52.7%, 5.77  105 spare clusters and
      to 4d0041e clusters and                                            mm² core     revision pairs; revision
      (working   revision                                                             cells unpowered, tie nets
      tree)      cells, make                                                          named as their cells, tied
                 eco, views,                                                          clocks in check_flow: all
                 sign-off                                                             fixed before r21b
r21b  b7f0c9d    clean        +0.294   0         +0.032   0         0    52.7%, 5.77  r21 repeated; SIGNOFF PASS;
                 make signoff                                            mm² core     scan test fixed for the
                 with spares                                                          tied spare flops (6584c83),
                                                                                      whose --release run on
                                                                                      r21b passed
r21c  dfae7e1    clean        +0.294   0         +0.032   0         0    52.7%, 5.77  r21b's layout byte for
      (code of   make signoff                                            mm² core     byte from an empty folder;
      6584c83)   and release                                                          SIGNOFF PASS from make
                 run                                                                  signoff and --release;
                                                                                      release 1.5
r22   3ac98a0+   revision     +0.293   0         +0.032   0         0    r21b's       revision 0x02 by routing
                 change on                                               layout       alone; no cell moved; 58
                 r21b's                                                               clock nets and 2 others
                 routed                                                               rerouted (Metal1-4,
                 database,                                                            Via1-3); layout and timing
                 sign-off                                                             checks pass
                 checks
r23   82a794f    GDS,         +0.119   0         +0.043   0         0    52.9%, 5.77  defects of release 1.5
                 sign-off                                                mm² core     mended; scan_en timed in
                                                                                      shift; SIGNOFF PASS after
                                                                                      scan_en's port buffer fix
r24a  e51bf58    GDS,         +0.310   0         +0.025   0         0    52.9%, 5.77  register accesses kept at
                 sign-off                                                mm² core     an MBIST start; only the
                                                                                      timing models differ
r24   4237ef0    GDS,         +0.310   0         +0.025   0         0    52.9%, 5.77  SIGNOFF PASS from an empty
                 sign-off                                                mm² core     build folder; r24a's
                                                                                      database repeated
r25a  d687adb    repair on    +0.210   0         −0.145   0         n/a  n/a          diodes at the SRAMs' pins,
                 routed                                                               rings 5 µm apart; both
                 database                                                             repair rounds dropped
                 (stopped)                                                            (diodes in the fanout
                                                                                      count); stopped
r25b  bd8cbef    repair round +0.288   0         −0.119   n/a       n/a  as r25a      every diode off its net
                 (stopped)                                                            for repair_design: hold
                                                                                      repaired on estimates;
                                                                                      stopped
r25   1925671    GDS,         +0.237   0         +0.016   0         0    53.3%, 5.77  diodes off only nets over
      (views     sign-off                                                mm² core     the fanout limit; SIGNOFF
      96b1317)                                                                        PASS once the views were
                                                                                      committed; strict antenna
                                                                                      and top-metal checks clean
===== ========== ============ ======== ========= ======== ========= ==== ============ =============================

