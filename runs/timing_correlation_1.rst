Flow timing against sign-off
============================

The final report of release 1.1 and sign-off read the same layouts differently. At 893 MHz the
report gave the top +38.6 ps of setup at the slow corner and +5.0 ps of hold at the fast one,
where sign-off read +35.0 and +10.3 ps. This record covers the change that makes the flow's final
stage extract and time each layout as sign-off does, and its check on release 1.1's four routed
layouts (both levels, both speed grades).

Cause
-----

Three things set the two readings apart.

The router's own build extracts with another engine. On the shard at 893 MHz it wrote 19.99 pF of
net capacitance against sign-off's 18.56 pF (7.7% more), and it reads no cut resistance, so its
nets summed to 5.197 MOhm against 5.280 MOhm. The stock OpenROAD with the same script and the same
DEF wrote sign-off's parasitics net for net (same capacitance and resistance sums, 14,942 and
15,509 nets on the shard at 893 and 950 MHz).

The final report timed both corners in one session, on constraints written at the tree stage, so
the port budgets counted from registers picked there. In 6_1_fill.sdc of the 893 MHz top these are
``u_rel_xbar.taken_core[23]`` for ``sched_clk`` and ``u_pbus.stage2[390]`` for ``bus_clk``.
Sign-off picks one corner at a time:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``sched_clk`` reference, sign-off, 893 MHz
     - ``bus_clk`` reference, sign-off, 893 MHz
   * - SS
     - ``u_cfg.g_row[60].row[8]``
     - ``u_pbus.stage2[518]``
   * - TT
     - ``u_dispatch.skid_data[80]``
     - ``u_pbus.stage2[436]``
   * - FF
     - ``u_cfg.g_row[7].row[11]``
     - ``u_pbus.stage2[401]``

The timer also takes the other branch of the port-budget helper in the router's build, which
lacks OpenSTA's inner input-delay command.

Fix
---

The final stage now runs two scripts in sessions of their own, with the stock OpenROAD. The first
reads the kit's LEFs and 6_final.def (the DEF that sign-off reads), keeps that database, gives the
cut layers the platform's via resistances (V1 to V3 17.2 ohm, V4 and V5 11.8, V6 and V7 8.2, V8
and V9 6.3), extracts with the kit's rules file and writes 6_signoff.spef. The second times one
mode and corner: that corner's Liberty, the memories' views and at the top the shard's view of
the same corner, the database, the SPEF, the helper, ``clock_tree_built``, the level's constraints
with the grade, mode, corner and role set, propagated clocks, the SPEF read once more, and then
the worst slack of each check and capture clock. The final report reads the new SPEF into both
of its corners as well, and lists the six sessions' groups below its own lines.

The first trial of the corner session timed only 4,450 of the shard's 5,747 ends in shift. The
kit's clock gate gives its GCLK arc the condition ``(ENA) + (!ENA * SE)``, and with ``scan_en``
held at 1 OpenSTA passes no rising edge through it. The session now reads a copy of each Liberty
file that holds that condition, with the condition left out, as sign-off does.

Results
-------

Each table compares the flow's corner sessions with sign-off's sta.tsv and report.json, made by
timing_correlation.py on release 1.1's layouts. "Ends apart" is the largest difference over the
ends that both timed, and "Ends" counts them, flow against sign-off.

sch_shard at 893 MHz
~~~~~~~~~~~~~~~~~~~~

===== ====== ============ ========= ========= ============= =============== =============== =========== =========
Mode  Corner Check        Clock     Flow (ps) Sign-off (ps) Difference (ps) Ends apart (ps) Ends        Worst end
===== ====== ============ ========= ========= ============= =============== =============== =========== =========
func  SS     setup        sched_clk 34.796    34.796        +0.000          0.001           5747 / 5747 same
func  SS     output_setup sched_clk 201.779   201.779       +0.000          0.001           92 / 92     same
func  SS     hold         sched_clk 26.442    26.442        +0.000          0.001           5747 / 5747 same
func  SS     output_hold  sched_clk 99.651    99.651        +0.000          0.001           92 / 92     same
func  TT     setup        sched_clk 188.801   188.801       +0.000          0.001           5747 / 5747 same
func  TT     output_setup sched_clk 294.615   294.615       +0.000          0.001           92 / 92     same
func  TT     hold         sched_clk 15.792    15.792        +0.000          0.001           5747 / 5747 same
func  TT     output_hold  sched_clk 64.488    64.488        +0.000          0.000           92 / 92     same
func  FF     setup        sched_clk 247.738   247.738       +0.000          0.001           5747 / 5747 same
func  FF     output_setup sched_clk 347.624   347.624       +0.000          0.001           92 / 92     same
func  FF     hold         sched_clk 7.639     7.639         +0.000          0.001           5747 / 5747 same
func  FF     output_hold  sched_clk 46.403    46.403        +0.000          0.000           92 / 92     same
shift SS     setup        sched_clk 8914.997  8914.997      +0.000          0.001           5747 / 5747 same
shift SS     output_setup sched_clk 9081.979  9081.979      +0.000          0.001           92 / 92     same
shift SS     hold         sched_clk 26.442    26.442        +0.000          0.001           5747 / 5747 same
shift SS     output_hold  sched_clk 99.651    99.651        +0.000          0.001           92 / 92     same
shift TT     setup        sched_clk 9069.000  9069.000      +0.000          0.001           5747 / 5747 same
shift TT     output_setup sched_clk 9174.816  9174.816      +0.000          0.001           92 / 92     same
shift TT     hold         sched_clk 15.792    15.792        +0.000          0.001           5747 / 5747 same
shift TT     output_hold  sched_clk 64.488    64.488        +0.000          0.000           92 / 92     same
shift FF     setup        sched_clk 9127.937  9127.938      -0.001          0.001           5747 / 5747 same
shift FF     output_setup sched_clk 9227.824  9227.824      +0.000          0.001           92 / 92     same
shift FF     hold         sched_clk 7.639     7.639         +0.000          0.001           5747 / 5747 same
shift FF     output_hold  sched_clk 46.403    46.403        +0.000          0.000           92 / 92     same
===== ====== ============ ========= ========= ============= =============== =============== =========== =========

auriga_sch at 893 MHz
~~~~~~~~~~~~~~~~~~~~~

===== ====== ============ ========= ========= ============= =============== =============== ============= =========
Mode  Corner Check        Clock     Flow (ps) Sign-off (ps) Difference (ps) Ends apart (ps) Ends          Worst end
===== ====== ============ ========= ========= ============= =============== =============== ============= =========
func  SS     setup        bus_clk   216.829   216.829       +0.000          0.001           2304 / 2304   same
func  SS     setup        sched_clk 34.962    34.962        +0.000          0.001           11145 / 11145 same
func  SS     output_setup bus_clk   236.989   236.989       +0.000          0.001           578 / 578     same
func  SS     output_setup sched_clk 188.736   188.736       +0.000          0.001           499 / 499     same
func  SS     hold         bus_clk   28.997    28.997        +0.000          0.001           2304 / 2304   same
func  SS     hold         sched_clk 27.026    27.026        +0.000          0.001           11144 / 11144 same
func  SS     output_hold  bus_clk   113.928   113.928       +0.000          0.001           578 / 578     same
func  SS     output_hold  sched_clk 102.531   102.531       +0.000          0.001           499 / 499     same
func  TT     setup        bus_clk   328.932   328.932       +0.000          0.001           2304 / 2304   same
func  TT     setup        sched_clk 176.286   176.286       +0.000          0.001           11145 / 11145 same
func  TT     output_setup bus_clk   308.542   308.542       +0.000          0.001           578 / 578     same
func  TT     output_setup sched_clk 257.833   257.833       +0.000          0.001           499 / 499     same
func  TT     hold         bus_clk   18.991    18.991        +0.000          0.001           2304 / 2304   same
func  TT     hold         sched_clk 16.199    16.199        +0.000          0.001           11144 / 11144 same
func  TT     output_hold  bus_clk   74.650    74.650        +0.000          0.001           578 / 578     same
func  TT     output_hold  sched_clk 63.376    63.376        +0.000          0.001           499 / 499     same
func  FF     setup        bus_clk   372.312   372.312       +0.000          0.001           2304 / 2304   same
func  FF     setup        sched_clk 237.590   237.590       +0.000          0.001           11145 / 11145 same
func  FF     output_setup bus_clk   348.887   348.887       +0.000          0.001           578 / 578     same
func  FF     output_setup sched_clk 291.828   291.828       +0.000          0.001           499 / 499     same
func  FF     hold         bus_clk   10.367    10.367        +0.000          0.001           2304 / 2304   same
func  FF     hold         sched_clk 10.264    10.264        +0.000          0.001           11144 / 11144 same
func  FF     output_hold  bus_clk   51.709    51.709        +0.000          0.001           578 / 578     same
func  FF     output_hold  sched_clk 41.749    41.749        +0.000          0.001           499 / 499     same
shift SS     setup        bus_clk   9216.830  9216.830      +0.000          0.001           2304 / 2304   same
shift SS     setup        sched_clk 905.250   905.250       +0.000          0.009           11145 / 11145 same
shift SS     output_setup bus_clk   9236.989  9236.989      +0.000          0.001           578 / 578     same
shift SS     output_setup sched_clk 9068.936  9068.936      +0.000          0.001           499 / 499     same
shift SS     hold         bus_clk   28.997    28.997        +0.000          0.001           2304 / 2304   same
shift SS     hold         sched_clk 27.026    27.026        +0.000          0.001           11144 / 11144 same
shift SS     output_hold  bus_clk   113.928   113.928       +0.000          0.001           578 / 578     same
shift SS     output_hold  sched_clk 102.531   102.531       +0.000          0.001           499 / 499     same
shift TT     setup        bus_clk   9328.933  9328.932      +0.001          0.001           2304 / 2304   same
shift TT     setup        sched_clk 968.988   968.988       +0.000          0.001           11145 / 11145 same
shift TT     output_setup bus_clk   9308.541  9308.541      +0.000          0.001           578 / 578     same
shift TT     output_setup sched_clk 9138.034  9138.033      +0.001          0.001           499 / 499     same
shift TT     hold         bus_clk   18.991    18.991        +0.000          0.001           2304 / 2304   same
shift TT     hold         sched_clk 16.199    16.199        +0.000          0.001           11144 / 11144 same
shift TT     output_hold  bus_clk   74.650    74.650        +0.000          0.001           578 / 578     same
shift TT     output_hold  sched_clk 63.376    63.376        +0.000          0.001           499 / 499     same
shift FF     setup        bus_clk   9372.313  9372.312      +0.001          0.001           2304 / 2304   same
shift FF     setup        sched_clk 998.344   998.344       +0.000          0.001           11145 / 11145 same
shift FF     output_setup bus_clk   9348.887  9348.887      +0.000          0.001           578 / 578     same
shift FF     output_setup sched_clk 9172.029  9172.028      +0.001          0.001           499 / 499     same
shift FF     hold         bus_clk   10.367    10.367        +0.000          0.001           2304 / 2304   same
shift FF     hold         sched_clk 10.264    10.264        +0.000          0.001           11144 / 11144 same
shift FF     output_hold  bus_clk   51.709    51.709        +0.000          0.001           578 / 578     same
shift FF     output_hold  sched_clk 41.749    41.749        +0.000          0.001           499 / 499     same
===== ====== ============ ========= ========= ============= =============== =============== ============= =========

sch_shard at 950 MHz
~~~~~~~~~~~~~~~~~~~~

===== ====== ============ ========= ========= ============= =============== =============== =========== =========
Mode  Corner Check        Clock     Flow (ps) Sign-off (ps) Difference (ps) Ends apart (ps) Ends        Worst end
===== ====== ============ ========= ========= ============= =============== =============== =========== =========
func  SS     setup        sched_clk 40.395    40.395        +0.000          0.001           5747 / 5747 same
func  SS     output_setup sched_clk 151.596   151.596       +0.000          0.000           92 / 92     same
func  SS     hold         sched_clk 20.585    20.585        +0.000          0.001           5747 / 5747 same
func  SS     output_hold  sched_clk 123.213   123.213       +0.000          0.001           92 / 92     same
func  TT     setup        sched_clk 153.591   153.591       +0.000          0.001           5747 / 5747 same
func  TT     output_setup sched_clk 236.013   236.013       +0.000          0.001           92 / 92     same
func  TT     hold         sched_clk 12.383    12.383        +0.000          0.001           5747 / 5747 same
func  TT     output_hold  sched_clk 80.355    80.355        +0.000          0.000           92 / 92     same
func  FF     setup        sched_clk 202.259   202.259       +0.000          0.001           5747 / 5747 same
func  FF     output_setup sched_clk 277.167   277.167       +0.000          0.001           92 / 92     same
func  FF     hold         sched_clk 8.920     8.920         +0.000          0.001           5747 / 5747 same
func  FF     output_hold  sched_clk 53.540    53.540        +0.000          0.000           92 / 92     same
shift SS     setup        sched_clk 8987.796  8987.795      +0.001          0.001           5747 / 5747 same
shift SS     output_setup sched_clk 9098.995  9098.995      +0.000          0.001           92 / 92     same
shift SS     hold         sched_clk 20.585    20.585        +0.000          0.001           5747 / 5747 same
shift SS     output_hold  sched_clk 123.213   123.213       +0.000          0.001           92 / 92     same
shift TT     setup        sched_clk 9100.990  9100.990      +0.000          0.001           5747 / 5747 same
shift TT     output_setup sched_clk 9183.414  9183.413      +0.001          0.001           92 / 92     same
shift TT     hold         sched_clk 12.383    12.383        +0.000          0.001           5747 / 5747 same
shift TT     output_hold  sched_clk 80.355    80.355        +0.000          0.000           92 / 92     same
shift FF     setup        sched_clk 9149.659  9149.659      +0.000          0.001           5747 / 5747 same
shift FF     output_setup sched_clk 9224.568  9224.568      +0.000          0.001           92 / 92     same
shift FF     hold         sched_clk 8.920     8.920         +0.000          0.001           5747 / 5747 same
shift FF     output_hold  sched_clk 53.540    53.540        +0.000          0.000           92 / 92     same
===== ====== ============ ========= ========= ============= =============== =============== =========== =========

auriga_sch at 950 MHz
~~~~~~~~~~~~~~~~~~~~~

===== ====== ============ ========= ========= ============= =============== =============== ============= =========
Mode  Corner Check        Clock     Flow (ps) Sign-off (ps) Difference (ps) Ends apart (ps) Ends          Worst end
===== ====== ============ ========= ========= ============= =============== =============== ============= =========
func  SS     setup        bus_clk   184.385   184.385       +0.000          0.001           2304 / 2304   same
func  SS     setup        sched_clk 28.958    28.958        +0.000          0.001           11145 / 11145 same
func  SS     output_setup bus_clk   154.590   154.590       +0.000          0.001           578 / 578     same
func  SS     output_setup sched_clk 120.108   120.108       +0.000          0.001           499 / 499     same
func  SS     hold         bus_clk   22.555    22.555        +0.000          0.001           2304 / 2304   same
func  SS     hold         sched_clk 25.159    25.159        +0.000          0.001           11144 / 11144 same
func  SS     output_hold  bus_clk   110.717   110.717       +0.000          0.001           578 / 578     same
func  SS     output_hold  sched_clk 114.999   114.999       +0.000          0.001           499 / 499     same
func  TT     setup        bus_clk   282.943   282.943       +0.000          0.001           2304 / 2304   same
func  TT     setup        sched_clk 151.113   151.113       +0.000          0.001           11145 / 11145 same
func  TT     output_setup bus_clk   268.073   268.073       +0.000          0.001           578 / 578     same
func  TT     output_setup sched_clk 206.280   206.280       +0.000          0.001           499 / 499     same
func  TT     hold         bus_clk   14.383    14.383        +0.000          0.001           2304 / 2304   same
func  TT     hold         sched_clk 15.933    15.933        +0.000          0.001           11144 / 11144 same
func  TT     output_hold  bus_clk   71.814    71.814        +0.000          0.001           578 / 578     same
func  TT     output_hold  sched_clk 74.842    74.842        +0.000          0.001           499 / 499     same
func  FF     setup        bus_clk   338.473   338.473       +0.000          0.001           2304 / 2304   same
func  FF     setup        sched_clk 195.327   195.327       +0.000          0.001           11145 / 11145 same
func  FF     output_setup bus_clk   321.322   321.322       +0.000          0.001           578 / 578     same
func  FF     output_setup sched_clk 246.034   246.034       +0.000          0.001           499 / 499     same
func  FF     hold         bus_clk   8.964     8.964         +0.000          0.001           2304 / 2304   same
func  FF     hold         sched_clk 9.513     9.513         +0.000          0.001           11144 / 11144 same
func  FF     output_hold  bus_clk   49.415    49.415        +0.000          0.000           578 / 578     same
func  FF     output_hold  sched_clk 52.589    52.589        +0.000          0.001           499 / 499     same
shift SS     setup        bus_clk   9184.384  9184.384      +0.000          0.001           2304 / 2304   same
shift SS     setup        sched_clk 810.414   810.414       +0.000          0.001           11145 / 11145 same
shift SS     output_setup bus_clk   9154.590  9154.589      +0.001          0.001           578 / 578     same
shift SS     output_setup sched_clk 9067.508  9067.508      +0.000          0.001           499 / 499     same
shift SS     hold         bus_clk   22.555    22.555        +0.000          0.001           2304 / 2304   same
shift SS     hold         sched_clk 25.159    25.159        +0.000          0.001           11144 / 11144 same
shift SS     output_hold  bus_clk   110.717   110.717       +0.000          0.001           578 / 578     same
shift SS     output_hold  sched_clk 114.999   114.999       +0.000          0.001           499 / 499     same
shift TT     setup        bus_clk   9282.943  9282.942      +0.001          0.001           2304 / 2304   same
shift TT     setup        sched_clk 887.841   887.841       +0.000          0.001           11145 / 11145 same
shift TT     output_setup bus_clk   9268.073  9268.073      +0.000          0.001           578 / 578     same
shift TT     output_setup sched_clk 9153.680  9153.680      +0.000          0.001           499 / 499     same
shift TT     hold         bus_clk   14.383    14.383        +0.000          0.001           2304 / 2304   same
shift TT     hold         sched_clk 15.933    15.933        +0.000          0.001           11144 / 11144 same
shift TT     output_hold  bus_clk   71.814    71.814        +0.000          0.001           578 / 578     same
shift TT     output_hold  sched_clk 74.842    74.842        +0.000          0.001           499 / 499     same
shift FF     setup        bus_clk   9338.473  9338.473      +0.000          0.001           2304 / 2304   same
shift FF     setup        sched_clk 926.466   926.466       +0.000          0.001           11145 / 11145 same
shift FF     output_setup bus_clk   9321.322  9321.322      +0.000          0.001           578 / 578     same
shift FF     output_setup sched_clk 9193.434  9193.434      +0.000          0.001           499 / 499     same
shift FF     hold         bus_clk   8.964     8.964         +0.000          0.001           2304 / 2304   same
shift FF     hold         sched_clk 9.513     9.513         +0.000          0.001           11144 / 11144 same
shift FF     output_hold  bus_clk   49.415    49.415        +0.000          0.000           578 / 578     same
shift FF     output_hold  sched_clk 52.589    52.589        +0.000          0.001           499 / 499     same
===== ====== ============ ========= ========= ============= =============== =============== ============= =========

Before and after
----------------

Worst setup at SS and worst hold at FF in the functional mode. "Before" is release 1.1's
final.rpt (the slow and fast lines of one two-corner session), "after" the corner sessions above.

.. list-table::
   :header-rows: 1

   * - Level
     - Grade (MHz)
     - Setup SS, before (ps)
     - Setup SS, after (ps)
     - Setup SS, sign-off (ps)
     - Hold FF, before (ps)
     - Hold FF, after (ps)
     - Hold FF, sign-off (ps)
   * - sch_shard
     - 893
     - +30.6
     - +34.796
     - +34.796
     - +7.5
     - +7.639
     - +7.639
   * - auriga_sch
     - 893
     - +38.6
     - +34.962
     - +34.962
     - +5.0
     - +10.264
     - +10.264
   * - sch_shard
     - 950
     - +35.8
     - +40.395
     - +40.395
     - +8.6
     - +8.920
     - +8.920
   * - auriga_sch
     - 950
     - +22.9
     - +28.958
     - +28.958
     - +9.2
     - +8.964
     - +8.964

Agreement
---------

The flow's figures are held to sign-off's within 0.01 ps for every group. Both sides print slack
in ns to six decimals, so rounding alone moves a difference by up to 0.001 ps. The extraction is
the same build and the same commands, and its SPEF matched sign-off's net for net on each level
where it was compared. What is left is the order of summation in the delay calculation, since
the flow's sessions run four threads and sign-off's one. The largest difference of a group's worst
slack was 0.001 ps, and the largest over single ends 0.009 ps (the 893 MHz top, shift, SS,
``sched_clk`` setup). No difference is above the figure, and every group has the same ends and
the same worst end on both sides.

Run times
---------

Wall time of each session at four threads, two runs side by side on the shared machine.

.. list-table::
   :header-rows: 1

   * - Level
     - Grade (MHz)
     - Extraction (s)
     - func SS (s)
     - shift SS (s)
     - func TT (s)
     - shift TT (s)
     - func FF (s)
     - shift FF (s)
   * - sch_shard
     - 893
     - 8
     - 33
     - 32
     - 30
     - 30
     - 29
     - 29
   * - auriga_sch
     - 893
     - 42
     - 98
     - 101
     - 100
     - 90
     - 87
     - 88
   * - sch_shard
     - 950
     - 7
     - 25
     - 31
     - 28
     - 32
     - 30
     - 32
   * - auriga_sch
     - 950
     - 47
     - 94
     - 91
     - 92
     - 93
     - 99
     - 94

The make target ``layout-final-sch_shard``, run on a copy of release 1.1's shard work folder at
893 MHz, took 181 s for its report step, against 3 s in release 1.1's run, and wrote the 24 groups into
final.rpt with sign-off's figures. At the top the extraction and the six sessions add about
eleven minutes to the 9 s of release 1.1's report step.

Route repair
------------

route_eco.tcl is unchanged. It runs inside detailed routing, in the router's own build, with the
slow and fast corners loaded and the constraints read when the database was loaded. That session
cannot give sign-off's reference registers, for three reasons. The helper ranks each register by
its largest distance from the mean over every loaded corner, so two corners give one register for
both where sign-off picks one per corner (three different ``sched_clk`` registers at the 893 MHz
top). The router's build takes the helper's other branch. Its extraction also differs from
sign-off's, as above. The setup judgement therefore stays on the global routes' estimate, and the
40 ps margin (ROUTE_ECO_SETUP_MARGIN) still covers the 29 ps that this estimate read above
extraction on the north-edge outputs. A judgement in a session of its own (write the DEF, run
both scripts, return the hold buffers on paths within the margin) would change which buffers go,
and so the layout, and needs a whole top run and sign-off first.

Not done or unchecked
---------------------

- No layout was run from synthesis, and the top's final stage was not run through make. The
  shard's make run stopped after the new steps, at the route picture, because the copied folder's
  views.tcl points at the clean clone's kit.
- The flow's top session does not load the shard-only memory view fakeram_256x64, which sign-off
  loads at the top. No top instance uses it.
- timing_correlation.py was seen to fail on bad input: with one line of func_TT.rpt renamed it
  stopped with "cannot read" (exit 2), without shift_FF.rpt.ends with "no file" (exit 2), and on
  the 950 MHz top while func_FF was still being written with "does not end with its end line".
