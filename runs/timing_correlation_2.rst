Flow timing against sign-off, with spare cells
==============================================

This record compares the flow's final timing with sign-off's on the layouts of the run record
``signoff_5`` (commit d963e02, both levels at both grades), and covers the change that moved the
top's post-route repair onto sign-off's extraction. ``timing_correlation_1`` gives the method: the
final stage extracts the DEF as sign-off does and times each mode and corner in a session of its
own. The tables were written by ``scripts/timing_correlation.py`` from each level's
``timing/MODE_CORNER.rpt`` of the final stage and sign-off's ``report.json`` and ``sta.tsv``.

Agreement figure
----------------

The worst setup and hold slack of every path group agrees with sign-off's within 0.01 ps. Both
sides read the same SPEF, written by the same extraction from the same DEF, and print ns to six
decimals, so a difference can come only from the order of summation (the flow's sessions run on
two threads, sign-off's on one) and from rounding at 0.001 ps. Ten steps of that rounding is the
figure. The largest difference in the tables below is 0.001 ps.

Route stage on sign-off's extraction
------------------------------------

The top's route stage takes hold buffers off the paths that are short of setup, where hold keeps
40 ps of room without them (``flow/scripts/route_eco.tcl``). It judged both on the global routes'
estimate, in a session with both corners and constraints read before routing, so that the port
budgets counted from other registers than sign-off's. On the 950 MHz top that left the release
input paths with four to seven hold buffers each, and sign-off read -39.8 ps of setup in one run
and -17.2 ps in the next, at ``u_rel_xbar.taken_core[17]``::

    path	u_rel_xbar.taken_core[17]$_SDFFE_PP0P_/D	-0.017209	hold48283 hold46572 hold46573 hold47279
    path	u_rel_xbar.taken_flow[55]$_SDFFE_PP0P_/D	-0.016311	hold47933 hold31580 hold31581 hold46556 hold46557 hold46558 hold47288

The stage now writes the routed DEF, extracts it as sign-off does and times both modes at SS and FF
in sessions of their own (``flow/scripts/extract_spef.tcl`` and ``corner_timing.tcl``). It takes at
most one buffer off each path short of setup in a round, because two buffers off one hold path can
take all of its room, and judges the next round on the new layout, three rounds at most. On the
same 950 MHz database:

.. list-table::
   :header-rows: 1

   * - Round
     - Paths within 40 ps of setup
     - Hold buffers taken off
   * - 1
     - 304
     - 167
   * - 2
     - 199
     - 146
   * - 3
     - 93
     - 60

Sign-off then read +9.4 ps of setup at SS and +9.6 ps of hold at FF on the top (``signoff_5``).
At 893 MHz the first round found no path within 40 ps, and the layout was the one before the
change. With its three rounds the 950 MHz top's detailed routing step took 10.5 minutes, and the 893 MHz
top's, with one round that changed nothing, 4.6 minutes.

The stage's earlier steps, which buffer the input ports and route again, are unchanged. The
repairs before detailed routing (placement, tree, global routes) time on estimates and cannot read
sign-off's extraction.

Tables
------

Each table gives the flow's and sign-off's worst slack of a check and capture clock, their
difference, the largest difference over single endpoints ("Ends apart"), the endpoint counts and
whether the worst endpoint is the same.

Shard, 893 MHz
~~~~~~~~~~~~~~

===== ====== ============ ========= ========= ============= =============== =============== =========== =========
Mode  Corner Check        Clock     Flow (ps) Sign-off (ps) Difference (ps) Ends apart (ps) Ends        Worst end
===== ====== ============ ========= ========= ============= =============== =============== =========== =========
func  SS     setup        sched_clk 37.023    37.023        +0.000          0.001           5747 / 5747 same
func  SS     output_setup sched_clk 167.389   167.389       +0.000          0.001           92 / 92     same
func  SS     hold         sched_clk 17.430    17.430        +0.000          0.001           5747 / 5747 same
func  SS     output_hold  sched_clk 124.901   124.901       +0.000          0.001           92 / 92     same
func  TT     setup        sched_clk 190.560   190.560       +0.000          0.001           5747 / 5747 same
func  TT     output_setup sched_clk 268.413   268.413       +0.000          0.001           92 / 92     same
func  TT     hold         sched_clk 14.985    14.985        +0.000          0.001           5747 / 5747 same
func  TT     output_hold  sched_clk 81.651    81.651        +0.000          0.000           92 / 92     same
func  FF     setup        sched_clk 242.770   242.770       +0.000          0.001           5747 / 5747 same
func  FF     output_setup sched_clk 324.548   324.548       +0.000          0.001           92 / 92     same
func  FF     hold         sched_clk 7.329     7.329         +0.000          0.001           5747 / 5747 same
func  FF     output_hold  sched_clk 56.708    56.708        +0.000          0.000           92 / 92     same
shift SS     setup        sched_clk 8917.223  8917.223      +0.000          0.001           5747 / 5747 same
shift SS     output_setup sched_clk 9047.589  9047.589      +0.000          0.001           92 / 92     same
shift SS     hold         sched_clk 17.430    17.430        +0.000          0.001           5747 / 5747 same
shift SS     output_hold  sched_clk 124.901   124.901       +0.000          0.001           92 / 92     same
shift TT     setup        sched_clk 9070.760  9070.759      +0.001          0.001           5747 / 5747 same
shift TT     output_setup sched_clk 9148.614  9148.613      +0.001          0.001           92 / 92     same
shift TT     hold         sched_clk 14.985    14.985        +0.000          0.001           5747 / 5747 same
shift TT     output_hold  sched_clk 81.651    81.651        +0.000          0.000           92 / 92     same
shift FF     setup        sched_clk 9122.971  9122.970      +0.001          0.001           5747 / 5747 same
shift FF     output_setup sched_clk 9204.748  9204.748      +0.000          0.001           92 / 92     same
shift FF     hold         sched_clk 7.329     7.329         +0.000          0.001           5747 / 5747 same
shift FF     output_hold  sched_clk 56.708    56.708        +0.000          0.000           92 / 92     same
===== ====== ============ ========= ========= ============= =============== =============== =========== =========

Top, 893 MHz
~~~~~~~~~~~~

===== ====== ============ ========= ========= ============= =============== =============== ============= =========
Mode  Corner Check        Clock     Flow (ps) Sign-off (ps) Difference (ps) Ends apart (ps) Ends          Worst end
===== ====== ============ ========= ========= ============= =============== =============== ============= =========
func  SS     setup        bus_clk   225.903   225.903       +0.000          0.001           2304 / 2304   same
func  SS     setup        sched_clk 89.217    89.217        +0.000          0.001           11145 / 11145 same
func  SS     output_setup bus_clk   250.994   250.994       +0.000          0.001           578 / 578     same
func  SS     output_setup sched_clk 167.119   167.119       +0.000          0.001           499 / 499     same
func  SS     hold         bus_clk   10.336    10.336        +0.000          0.001           2304 / 2304   same
func  SS     hold         sched_clk 24.186    24.186        +0.000          0.001           11144 / 11144 same
func  SS     output_hold  bus_clk   108.149   108.149       +0.000          0.001           578 / 578     same
func  SS     output_hold  sched_clk 104.786   104.786       +0.000          0.001           499 / 499     same
func  TT     setup        bus_clk   338.347   338.347       +0.000          0.001           2304 / 2304   same
func  TT     setup        sched_clk 186.733   186.733       +0.000          0.001           11145 / 11145 same
func  TT     output_setup bus_clk   324.089   324.089       +0.000          0.001           578 / 578     same
func  TT     output_setup sched_clk 243.448   243.448       +0.000          0.001           499 / 499     same
func  TT     hold         bus_clk   8.834     8.834         +0.000          0.001           2304 / 2304   same
func  TT     hold         sched_clk 15.389    15.389        +0.000          0.001           11144 / 11144 same
func  TT     output_hold  bus_clk   77.714    77.714        +0.000          0.001           578 / 578     same
func  TT     output_hold  sched_clk 71.533    71.533        +0.000          0.001           499 / 499     same
func  FF     setup        bus_clk   380.326   380.326       +0.000          0.001           2304 / 2304   same
func  FF     setup        sched_clk 231.428   231.428       +0.000          0.001           11145 / 11145 same
func  FF     output_setup bus_clk   365.331   365.331       +0.000          0.001           578 / 578     same
func  FF     output_setup sched_clk 287.214   287.214       +0.000          0.001           499 / 499     same
func  FF     hold         bus_clk   7.621     7.621         +0.000          0.001           2304 / 2304   same
func  FF     hold         sched_clk 9.603     9.603         +0.000          0.001           11144 / 11144 same
func  FF     output_hold  bus_clk   57.031    57.031        +0.000          0.001           578 / 578     same
func  FF     output_hold  sched_clk 49.883    49.883        +0.000          0.000           499 / 499     same
shift SS     setup        bus_clk   9225.904  9225.904      +0.000          0.001           2304 / 2304   same
shift SS     setup        sched_clk 1071.541  1071.541      +0.000          0.005           11145 / 11145 same
shift SS     output_setup bus_clk   9250.993  9250.993      +0.000          0.001           578 / 578     same
shift SS     output_setup sched_clk 9047.319  9047.319      +0.000          0.001           499 / 499     same
shift SS     hold         bus_clk   10.336    10.336        +0.000          0.001           2304 / 2304   same
shift SS     hold         sched_clk 24.186    24.186        +0.000          0.001           11144 / 11144 same
shift SS     output_hold  bus_clk   108.149   108.149       +0.000          0.001           578 / 578     same
shift SS     output_hold  sched_clk 104.786   104.786       +0.000          0.001           499 / 499     same
shift TT     setup        bus_clk   9338.346  9338.346      +0.000          0.001           2304 / 2304   same
shift TT     setup        sched_clk 1086.654  1086.654      +0.000          0.001           11145 / 11145 same
shift TT     output_setup bus_clk   9324.088  9324.088      +0.000          0.001           578 / 578     same
shift TT     output_setup sched_clk 9123.648  9123.648      +0.000          0.001           499 / 499     same
shift TT     hold         bus_clk   8.834     8.834         +0.000          0.001           2304 / 2304   same
shift TT     hold         sched_clk 15.389    15.389        +0.000          0.001           11144 / 11144 same
shift TT     output_hold  bus_clk   77.714    77.714        +0.000          0.001           578 / 578     same
shift TT     output_hold  sched_clk 71.533    71.533        +0.000          0.001           499 / 499     same
shift FF     setup        bus_clk   9380.327  9380.327      +0.000          0.001           2304 / 2304   same
shift FF     setup        sched_clk 1096.555  1096.555      +0.000          0.008           11145 / 11145 same
shift FF     output_setup bus_clk   9365.332  9365.332      +0.000          0.001           578 / 578     same
shift FF     output_setup sched_clk 9167.415  9167.414      +0.001          0.001           499 / 499     same
shift FF     hold         bus_clk   7.621     7.621         +0.000          0.001           2304 / 2304   same
shift FF     hold         sched_clk 9.603     9.603         +0.000          0.001           11144 / 11144 same
shift FF     output_hold  bus_clk   57.031    57.031        +0.000          0.001           578 / 578     same
shift FF     output_hold  sched_clk 49.883    49.883        +0.000          0.000           499 / 499     same
===== ====== ============ ========= ========= ============= =============== =============== ============= =========

Shard, 950 MHz
~~~~~~~~~~~~~~

===== ====== ============ ========= ========= ============= =============== =============== =========== =========
Mode  Corner Check        Clock     Flow (ps) Sign-off (ps) Difference (ps) Ends apart (ps) Ends        Worst end
===== ====== ============ ========= ========= ============= =============== =============== =========== =========
func  SS     setup        sched_clk 33.137    33.137        +0.000          0.001           5747 / 5747 same
func  SS     output_setup sched_clk 158.687   158.687       +0.000          0.001           92 / 92     same
func  SS     hold         sched_clk 24.987    24.987        +0.000          0.001           5747 / 5747 same
func  SS     output_hold  sched_clk 125.793   125.793       +0.000          0.000           92 / 92     same
func  TT     setup        sched_clk 154.197   154.197       +0.000          0.001           5747 / 5747 same
func  TT     output_setup sched_clk 234.370   234.370       +0.000          0.001           92 / 92     same
func  TT     hold         sched_clk 17.391    17.391        +0.000          0.001           5747 / 5747 same
func  TT     output_hold  sched_clk 79.628    79.628        +0.000          0.001           92 / 92     same
func  FF     setup        sched_clk 201.803   201.803       +0.000          0.001           5747 / 5747 same
func  FF     output_setup sched_clk 277.973   277.973       +0.000          0.000           92 / 92     same
func  FF     hold         sched_clk 8.290     8.290         +0.000          0.001           5747 / 5747 same
func  FF     output_hold  sched_clk 55.633    55.633        +0.000          0.000           92 / 92     same
shift SS     setup        sched_clk 8980.538  8980.538      +0.000          0.001           5747 / 5747 same
shift SS     output_setup sched_clk 9106.087  9106.087      +0.000          0.001           92 / 92     same
shift SS     hold         sched_clk 24.987    24.987        +0.000          0.001           5747 / 5747 same
shift SS     output_hold  sched_clk 125.793   125.793       +0.000          0.000           92 / 92     same
shift TT     setup        sched_clk 9101.597  9101.597      +0.000          0.001           5747 / 5747 same
shift TT     output_setup sched_clk 9181.769  9181.769      +0.000          0.001           92 / 92     same
shift TT     hold         sched_clk 17.391    17.391        +0.000          0.001           5747 / 5747 same
shift TT     output_hold  sched_clk 79.628    79.628        +0.000          0.001           92 / 92     same
shift FF     setup        sched_clk 9149.202  9149.202      +0.000          0.001           5747 / 5747 same
shift FF     output_setup sched_clk 9225.372  9225.372      +0.000          0.001           92 / 92     same
shift FF     hold         sched_clk 8.290     8.290         +0.000          0.001           5747 / 5747 same
shift FF     output_hold  sched_clk 55.633    55.633        +0.000          0.000           92 / 92     same
===== ====== ============ ========= ========= ============= =============== =============== =========== =========

Top, 950 MHz
~~~~~~~~~~~~

===== ====== ============ ========= ========= ============= =============== =============== ============= =========
Mode  Corner Check        Clock     Flow (ps) Sign-off (ps) Difference (ps) Ends apart (ps) Ends          Worst end
===== ====== ============ ========= ========= ============= =============== =============== ============= =========
func  SS     setup        bus_clk   166.284   166.284       +0.000          0.001           2304 / 2304   same
func  SS     setup        sched_clk 9.446     9.446         +0.000          0.001           11145 / 11145 same
func  SS     output_setup bus_clk   210.998   210.998       +0.000          0.001           578 / 578     same
func  SS     output_setup sched_clk 130.525   130.525       +0.000          0.001           499 / 499     same
func  SS     hold         bus_clk   22.180    22.180        +0.000          0.001           2304 / 2304   same
func  SS     hold         sched_clk 18.719    18.719        +0.000          0.001           11144 / 11144 same
func  SS     output_hold  bus_clk   109.664   109.664       +0.000          0.001           578 / 578     same
func  SS     output_hold  sched_clk 100.526   100.526       +0.000          0.001           499 / 499     same
func  TT     setup        bus_clk   321.366   321.366       +0.000          0.001           2304 / 2304   same
func  TT     setup        sched_clk 103.254   103.254       +0.000          0.001           11145 / 11145 same
func  TT     output_setup bus_clk   294.453   294.453       +0.000          0.001           578 / 578     same
func  TT     output_setup sched_clk 206.937   206.937       +0.000          0.001           499 / 499     same
func  TT     hold         bus_clk   16.753    16.753        +0.000          0.001           2304 / 2304   same
func  TT     hold         sched_clk 13.943    13.943        +0.000          0.001           11144 / 11144 same
func  TT     output_hold  bus_clk   79.904    79.904        +0.000          0.001           578 / 578     same
func  TT     output_hold  sched_clk 65.150    65.150        +0.000          0.001           499 / 499     same
func  FF     setup        bus_clk   364.969   364.969       +0.000          0.001           2304 / 2304   same
func  FF     setup        sched_clk 153.869   153.869       +0.000          0.001           11145 / 11145 same
func  FF     output_setup bus_clk   343.291   343.291       +0.000          0.001           578 / 578     same
func  FF     output_setup sched_clk 245.412   245.412       +0.000          0.001           499 / 499     same
func  FF     hold         bus_clk   10.330    10.330        +0.000          0.001           2304 / 2304   same
func  FF     hold         sched_clk 9.554     9.554         +0.000          0.001           11144 / 11144 same
func  FF     output_hold  bus_clk   56.330    56.330        +0.000          0.000           578 / 578     same
func  FF     output_hold  sched_clk 39.407    39.407        +0.000          0.001           499 / 499     same
shift SS     setup        bus_clk   9166.285  9166.285      +0.000          0.001           2304 / 2304   same
shift SS     setup        sched_clk 1000.304  1000.304      +0.000          0.001           11145 / 11145 same
shift SS     output_setup bus_clk   9210.998  9210.997      +0.001          0.001           578 / 578     same
shift SS     output_setup sched_clk 9077.925  9077.924      +0.001          0.001           499 / 499     same
shift SS     hold         bus_clk   22.180    22.180        +0.000          0.001           2304 / 2304   same
shift SS     hold         sched_clk 18.719    18.719        +0.000          0.001           11144 / 11144 same
shift SS     output_hold  bus_clk   109.664   109.664       +0.000          0.001           578 / 578     same
shift SS     output_hold  sched_clk 100.526   100.526       +0.000          0.001           499 / 499     same
shift TT     setup        bus_clk   9321.366  9321.366      +0.000          0.001           2304 / 2304   same
shift TT     setup        sched_clk 1017.013  1017.013      +0.000          0.001           11145 / 11145 same
shift TT     output_setup bus_clk   9294.453  9294.452      +0.001          0.001           578 / 578     same
shift TT     output_setup sched_clk 9154.337  9154.337      +0.000          0.001           499 / 499     same
shift TT     hold         bus_clk   16.753    16.753        +0.000          0.001           2304 / 2304   same
shift TT     hold         sched_clk 13.943    13.943        +0.000          0.001           11144 / 11144 same
shift TT     output_hold  bus_clk   79.904    79.904        +0.000          0.001           578 / 578     same
shift TT     output_hold  sched_clk 65.150    65.150        +0.000          0.001           499 / 499     same
shift FF     setup        bus_clk   9364.969  9364.969      +0.000          0.001           2304 / 2304   same
shift FF     setup        sched_clk 1027.831  1027.831      +0.000          0.001           11145 / 11145 same
shift FF     output_setup bus_clk   9343.291  9343.291      +0.000          0.001           578 / 578     same
shift FF     output_setup sched_clk 9192.812  9192.812      +0.000          0.001           499 / 499     same
shift FF     hold         bus_clk   10.330    10.330        +0.000          0.001           2304 / 2304   same
shift FF     hold         sched_clk 9.554     9.554         +0.000          0.001           11144 / 11144 same
shift FF     output_hold  bus_clk   56.330    56.330        +0.000          0.000           578 / 578     same
shift FF     output_hold  sched_clk 39.407    39.407        +0.000          0.001           499 / 499     same
===== ====== ============ ========= ========= ============= =============== =============== ============= =========

Not done or unchecked
---------------------

- The repairs before detailed routing keep their estimates, as above.
- The shard's route stage makes no timing change and has no judgement to move.
- The comparison script stopped once on a good layout, the 893 MHz shard's shift output setup at FF
  (9.204748 ns in sign-off's rows, 9.2047 in its report), because it held sign-off's report to more
  digits than the report gives. It now allows the report's five significant digits.
