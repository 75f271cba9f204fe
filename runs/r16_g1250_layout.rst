Run 16: release 2.0, first layouts and whole sign-off at 0.800 ns
==================================================================

Release 2.0 is release 1.1's RTL with core_clk at 0.800 ns, laid out anew in
release 1.1's outline and pins with release 1.x's flow, settings and repair
margins (setup 5 ps, hold 10 ps). These runs were made in the working tree on 8
processors (``make RELEASE=2.0 finish gds views``, about 3 minutes from
placement to the final routed timing and 5 more for the GDS and views), and the
whole sign-off ran once on the first layout, without ``--record``.

First layout
------------

Synthesis at 0.800 ns gave 77,521 cells (release 1.0: 76,897) and an estimate
of -187.8 ps with ideal clocks and fan-out wires (-171.9 ps at 0.851 ns).
Placement then met every path but one:

.. code-block:: text

   Startpoint: u_phy_seq.rdata_q[2]$_DFF_P_ (rising edge-triggered flip-flop clocked by phy_clk)
   Endpoint: scan_out[11] (output port clocked by core_clk)
                            -484.9   slack (VIOLATED)

The scan stitching had ended chain 11 on a phy_clk flop. The chain's two
core_clk flops, the easternmost ones, were both first stages of the
arrival-count synchronizer, and the rule that keeps a first stage off a
chain's end swapped in the nearest other flop, which was a phy_clk one. At
0.851 ns the same stitching had left other flops at the east edge. The fix
(commit 979fcd4) made the swapped flop keep core_clk and let such a chain take
a core_clk flop from the west. With it the layout routed with no overflow
and no router DRC marker, at +26.4 ps setup at SS and +10.0 ps hold at FF in
the flow.

The whole sign-off of that layout (signoff run signoff/pluvialis_rts_g1250.toml,
67 minutes on 8 processors) passed 28 checks, with setup +29.3 ps and hold
+9.9 ps, power 217.27 mW at TT on the workload, IR drop 2.06% (14.4 mV) and
frozen 4 of 4 against release 1.1's final layout. It failed two:

.. code-block:: text

   FAIL  crossings    6 of 7 items passed, 608 s
           fail synchroniser/u_cmd_xing.read_gray: u_phy_seq.arrival_gray[3] to u_return.u_arrival_sync.meta[3]: stage 1 of 2 (u_return.u_arrival_sync.meta[3]) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_11_0, u_return.u_arrival_sync.q[3]
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pluvialis_rts_g1250: run once with --record, and commit it

The record has to come from a run with ``--record`` (run 17). The crossing
failure was the stitching again: the fix above moved the synchronizer stage
from the chain's end to the end of the chain's first core_clk run, right before
the lockup latch into the phy_clk part. A first stage may feed only the next
flop of its own clock, so no first stage may end a chain or a run before a
lockup latch. The stitching now trades such a flop with the nearest flop of
its clock that does neither, and an eastern chain takes enough core_clk flops
from the west for both of its ends (commit cb994e9). Chains 10 and 11 now have
two lockup latches each and start and end on ``u_return.issued`` flops, as in
release 1.x. Release 1.0's rebuilt final DEF kept its recorded sha256 with
both changes (run 17).

Second layout
-------------

The layout of commit cb994e9 met at placement with +33.2 ps and after routing
at +15.1 ps setup at SS and +9.5 ps hold at FF in the flow, with no overflow
and no router DRC marker. The sign-off's crossings, frozen and structure
checks passed on it (``--only crossings,frozen,structure``). Every class of
path met at the first lever of the plan, synthesis and placement at the new
period with release 1.x's margins, so no SLVT cell was placed on a data path:
the SLVT share is 3.07% of cells, all in the clock trees.

Neither the client response outputs nor the return bus bound. The plan took
release 1.x's worst flow path (+23.3 ps) for a client output, but that path
ends at the response register ``u_return.cl_rsp_status``, inside the block.
The ports' budgets count from the mean clock arrival, so a response output
keeps about 140 ps. The worst paths are the drain window's ownership logic,
the scheduler's pick from the bank queues at the centre and the response
status, each with over 600 ps of cell delay and under 50 ps of wire.

Ten worst setup paths of each group at SS on the placed design (ideal clocks,
placement estimates), from ``make path-groups RELEASE=2.0 PATH_STAGE=4_place``:

.. code-block:: text

   core_clk internal: 404 paths read
       slack ps  cell ps  wire ps  start -> end
           33.2    691.0      8.6  u_return.merge_data[23]$_DFFE_PP_/QN -> u_return.cl_rsp_status[0]$_DFFE_PP_/D
           33.5    702.9      8.6  u_return.merge_data[23]$_DFFE_PP_/QN -> u_return.cl_rsp_status[1]$_DFFE_PP_/D
           33.6    667.4     31.6  u_directory.bank_almost_full_q[6]$_DFF_P_/QN -> u_directory.s4_free[2]$_DFF_P_/D
           36.9    678.4     31.6  u_directory.bank_almost_full_q[6]$_DFF_P_/QN -> u_directory.s4_free[7]$_DFF_P_/D
           40.0    651.9     41.9  u_staging.drain_rdata[159]$_DFFE_PP_/QN -> u_bank_group1.u_bank_queue2.flag[36]$_DFFE_PP_/D
           41.3    685.3      8.4  u_return.merge_data[23]$_DFFE_PP_/QN -> u_return.ecc_corrected_pulse$_DFF_P_/D
           41.6    668.6     22.9  u_staging.head[7]$_DFFE_PP_/QN -> u_client_if.stage_count[5]$_DFF_P_/D
           41.9    698.0      5.2  u_return.rsp_head_tag[1]$_DFFE_PP_/QN -> u_client_if.tags_out[8]$_DFF_P_/D
           42.5    671.8     20.5  u_scheduler.oldest_tag[0]$_DFF_P_/QN -> u_scheduler.older[104]$_DFF_P_/D
           43.0    646.0     45.0  u_staging.drain_rdata[153]$_DFFE_PP_/QN -> u_bank_group1.u_bank_queue2.flag[28]$_DFFE_PP_/D
   client inputs: 155 paths read
       slack ps  cell ps  wire ps  start -> end
          320.1     50.6     11.4  cl_req_wdata[48] -> u_client_if.in_wdata[48]$_DFF_P_/D
          320.6     50.5     11.1  cl_req_wdata[54] -> u_client_if.in_wdata[54]$_DFF_P_/D
          320.9     50.3     11.2  cl_req_wdata[52] -> u_client_if.in_wdata[52]$_DFF_P_/D
          321.4     50.3     11.0  cl_req_wdata[56] -> u_client_if.in_wdata[56]$_DFF_P_/D
          321.5     50.3     10.8  cl_req_wdata[50] -> u_client_if.in_wdata[50]$_DFF_P_/D
          321.7     50.2     10.8  cl_req_wdata[55] -> u_client_if.in_wdata[55]$_DFF_P_/D
          322.0     50.1     10.7  cl_req_wdata[51] -> u_client_if.in_wdata[51]$_DFF_P_/D
          322.0     50.1     10.8  cl_req_wdata[65] -> u_client_if.in_wdata[65]$_DFF_P_/D
          322.0     50.2     10.6  cl_req_wdata[71] -> u_client_if.in_wdata[71]$_DFF_P_/D
          322.2     50.1     10.6  cl_req_wdata[113] -> u_client_if.in_wdata[113]$_DFF_P_/D
   client outputs: 133 paths read
       slack ps  cell ps  wire ps  start -> end
          179.2    208.4     47.4  u_return.cl_rsp_valid$_DFF_P_/QN -> cl_rsp_valid
          192.0    195.2     47.8  u_return.cl_rsp_data[21]$_DFFE_PP_/QN -> cl_rsp_data[21]
          192.2    195.2     47.6  u_return.cl_rsp_data[14]$_DFFE_PP_/QN -> cl_rsp_data[14]
          208.7    163.1     63.2  u_return.cl_rsp_data[52]$_DFFE_PP_/QN -> cl_rsp_data[52]
          210.4    157.0     67.7  u_client_if.cl_chan_reset$_DFF_P_/QN -> cl_chan_reset
          215.9    162.6     56.5  u_return.cl_rsp_data[58]$_DFFE_PP_/QN -> cl_rsp_data[58]
          216.0    158.4     60.6  u_return.cl_rsp_data[62]$_DFFE_PP_/QN -> cl_rsp_data[62]
          216.2    159.1     59.7  u_return.cl_rsp_data[56]$_DFFE_PP_/QN -> cl_rsp_data[56]
          217.2    157.2     60.6  u_return.cl_rsp_data[61]$_DFFE_PP_/QN -> cl_rsp_data[61]
          217.4    157.9     59.7  u_return.cl_rsp_data[47]$_DFFE_PP_/QN -> cl_rsp_data[47]
   PHY ports: 318 paths read
       slack ps  cell ps  wire ps  start -> end
          762.8    194.5     23.7  u_phy_seq.phy_wdata[14]$_DFFE_PP_/QN -> phy_wdata[14]
          764.8    192.0     24.2  u_phy_seq.phy_wdata[8]$_DFFE_PP_/QN -> phy_wdata[8]
          766.4    191.4     23.2  u_phy_seq.phy_wdata[1]$_DFFE_PP_/QN -> phy_wdata[1]
          766.7     70.7      1.1  phy_ready -> u_phy_seq.ready_q$_SDFF_PP0_/D
          767.4    192.8     20.8  u_phy_seq.phy_wdata[24]$_DFFE_PP_/QN -> phy_wdata[24]
          768.2     69.8      0.9  phy_rdata_valid -> u_phy_seq.rdata_valid_q$_SDFF_PP0_/D
          768.2    184.9     27.9  u_phy_seq.phy_addr[12]$_DFFE_PP_/QN -> phy_addr[12]
          768.4    190.7     21.9  u_phy_seq.phy_wdata[20]$_DFFE_PP_/QN -> phy_wdata[20]
          768.6    183.6     28.9  u_phy_seq.phy_addr[19]$_DFFE_PP_/QN -> phy_addr[19]
          768.7    193.2     19.1  u_phy_seq.phy_wdata[5]$_DFFE_PP_/QN -> phy_wdata[5]
   crossings: 54 paths read
       slack ps  cell ps  wire ps  start -> end
           55.2    102.3      0.0  u_phy_seq.arrival_gray[3]$_DFFE_PP_/QN -> u_return.u_arrival_sync.meta[3]$_DFF_P_/D
           56.3    101.3      0.0  u_phy_seq.arrival_gray[0]$_DFFE_PP_/QN -> u_return.u_arrival_sync.meta[0]$_DFF_P_/D
           56.4    101.1      0.1  u_phy_seq.arrival_gray[1]$_DFFE_PP_/QN -> u_return.u_arrival_sync.meta[1]$_DFF_P_/D
           57.2    100.4      0.1  u_phy_seq.arrival_gray[2]$_DFFE_PP_/QN -> u_return.u_arrival_sync.meta[2]$_DFF_P_/D
          218.7    160.1     19.8  core_rst_n -> _100133_/B
          236.4    142.3     19.9  core_rst_n -> _100454_/A2
          291.0    106.0      1.7  phy_rst_n -> _096052_/A3
          291.0    106.0      1.7  phy_rst_n -> _096052_/A2
          341.0     79.3      0.5  core_rst_n -> u_core_reset.own_stage[0]$_DFF_PN0_/RESETN
          341.1     79.3      0.4  core_rst_n -> u_core_reset.own_stage[1]$_DFF_PN0_/RESETN

The same after routing and extraction, with the built trees
(``PATH_STAGE=6_final``):

.. code-block:: text

   core_clk internal: 404 paths read
       slack ps  cell ps  wire ps  start -> end
           15.1    730.6      9.3  u_drain.index[1]$_DFFE_PP_/QN -> u_drain.owned[0]$_DFF_P_/D
           17.6    626.0     49.3  u_drain.valid[3]$_DFF_P_/QN -> u_bank_group1.u_bank_queue0.head_tag[4]$_DFF_P_/D
           21.6    631.9     26.5  u_bank_group2.u_bank_queue0.head_ready$_DFF_P_/QN -> u_scheduler.pick_addr[9]$_DFFE_PP_/D
           21.9    662.0     22.8  u_config.cfg_refresh_interval[12]$_DFFE_PP_/QN -> u_scheduler.refresh_bank[1]$_DFFE_PP_/D
           23.8    678.3     16.3  u_bank_group1.u_bank_queue2.valid[9]$_DFF_P_/QN -> u_scheduler.write_bank[1]$_DFF_P_/D
           23.8    667.1     16.1  u_bank_group1.u_bank_queue2.valid[9]$_DFF_P_/QN -> u_scheduler.write_bank[2]$_DFF_P_/D
           24.9    687.3      2.6  u_return.rsp_head_tag[0]$_DFFE_PP_/QN -> u_client_if.tags_out[8]$_DFF_P_/D
           27.3    677.4     16.5  u_bank_group1.u_bank_queue2.valid[9]$_DFF_P_/QN -> u_scheduler.write_addr[17]$_DFF_P_/D
           28.6    676.6     16.8  u_bank_group1.u_bank_queue2.valid[9]$_DFF_P_/QN -> u_scheduler.write_addr[8]$_DFF_P_/D
           28.8    661.4     16.6  u_bank_group1.u_bank_queue2.valid[9]$_DFF_P_/QN -> u_scheduler.write_addr[0]$_DFF_P_/D
   client inputs: 155 paths read
       slack ps  cell ps  wire ps  start -> end
          173.0    202.0      1.6  cl_req_wdata[87] -> u_client_if.in_wdata[87]$_DFF_P_/D
          175.2    204.1      1.8  cl_req_wdata[85] -> u_client_if.in_wdata[85]$_DFF_P_/D
          175.4    204.1      1.8  cl_req_wdata[84] -> u_client_if.in_wdata[84]$_DFF_P_/D
          176.4    204.1      1.5  cl_req_wdata[123] -> u_client_if.in_wdata[123]$_DFF_P_/D
          176.9    202.5      1.6  cl_req_wdata[94] -> u_client_if.in_wdata[94]$_DFF_P_/D
          177.6    202.7      1.4  cl_req_wdata[117] -> u_client_if.in_wdata[117]$_DFF_P_/D
          177.7    202.6      1.3  cl_req_wdata[107] -> u_client_if.in_wdata[107]$_DFF_P_/D
          178.3    201.9      1.6  cl_req_wdata[114] -> u_client_if.in_wdata[114]$_DFF_P_/D
          178.4    202.5      1.6  cl_req_wdata[119] -> u_client_if.in_wdata[119]$_DFF_P_/D
          179.1    201.8      1.3  cl_req_wdata[124] -> u_client_if.in_wdata[124]$_DFF_P_/D
   client outputs: 133 paths read
       slack ps  cell ps  wire ps  start -> end
          139.9    227.9     33.8  u_return.cl_rsp_data[21]$_DFFE_PP_/QN -> cl_rsp_data[21]
          145.4    214.6     42.1  u_return.cl_rsp_valid$_DFF_P_/QN -> cl_rsp_valid
          150.8    209.4     41.2  u_return.cl_rsp_data[14]$_DFFE_PP_/QN -> cl_rsp_data[14]
          168.4    170.8     63.6  u_return.cl_rsp_status[1]$_DFFE_PP_/QN -> cl_rsp_status[1]
          171.3    168.3     61.2  u_return.cl_rsp_data[59]$_DFFE_PP_/QN -> cl_rsp_data[59]
          171.6    167.4     61.9  u_return.cl_rsp_data[49]$_DFFE_PP_/QN -> cl_rsp_data[49]
          177.1    165.3     58.1  u_return.cl_rsp_data[36]$_DFFE_PP_/QN -> cl_rsp_data[36]
          178.1    167.6     55.9  u_return.cl_rsp_data[63]$_DFFE_PP_/QN -> cl_rsp_data[63]
          178.6    170.9     51.4  u_return.cl_rsp_data[46]$_DFFE_PP_/QN -> cl_rsp_data[46]
          179.1    171.2     50.3  u_return.cl_rsp_data[48]$_DFFE_PP_/QN -> cl_rsp_data[48]
   PHY ports: 318 paths read
       slack ps  cell ps  wire ps  start -> end
          668.2    157.0      1.0  phy_rdata[129] -> u_phy_seq.rdata_q[129]$_DFF_P_/D
          668.3    156.0      1.0  phy_rdata[95] -> u_phy_seq.rdata_q[95]$_DFF_P_/D
          668.5    156.0      2.0  phy_rdata[108] -> u_phy_seq.rdata_q[108]$_DFF_P_/D
          668.7    154.0      1.0  phy_rdata[86] -> u_phy_seq.rdata_q[86]$_DFF_P_/D
          669.1    156.0      0.0  phy_rdata[92] -> u_phy_seq.rdata_q[92]$_DFF_P_/D
          669.4    154.0      1.0  phy_rdata[60] -> u_phy_seq.rdata_q[60]$_DFF_P_/D
          669.5    155.0      0.0  phy_rdata[65] -> u_phy_seq.rdata_q[65]$_DFF_P_/D
          669.5    155.0      0.0  phy_rdata[62] -> u_phy_seq.rdata_q[62]$_DFF_P_/D
          669.6    155.0      1.0  phy_rdata[94] -> u_phy_seq.rdata_q[94]$_DFF_P_/D
          669.7    157.0      1.0  phy_rdata[101] -> u_phy_seq.rdata_q[101]$_DFF_P_/D
   crossings: 54 paths read
       slack ps  cell ps  wire ps  start -> end
           48.2    114.9      0.1  u_phy_seq.arrival_gray[1]$_DFFE_PP_/QN -> u_return.u_arrival_sync.meta[1]$_DFF_P_/D
           48.8    114.2      0.2  u_phy_seq.arrival_gray[3]$_DFFE_PP_/QN -> u_return.u_arrival_sync.meta[3]$_DFF_P_/D
           50.1    113.0      0.1  u_phy_seq.arrival_gray[0]$_DFFE_PP_/QN -> u_return.u_arrival_sync.meta[0]$_DFF_P_/D
           50.6    112.6      0.1  u_phy_seq.arrival_gray[2]$_DFFE_PP_/QN -> u_return.u_arrival_sync.meta[2]$_DFF_P_/D
          207.6    175.9     15.4  core_rst_n -> _100133_/B
          232.5    151.0     15.4  core_rst_n -> _100454_/A2
          284.1    113.3      1.4  phy_rst_n -> _096052_/A3
          284.1    113.3      1.4  phy_rst_n -> _096052_/A2
          349.0     81.6      0.4  core_rst_n -> u_core_reset.own_stage[0]$_DFF_PN0_/RESETN
          349.0     81.6      0.4  core_rst_n -> u_core_reset.own_stage[1]$_DFF_PN0_/RESETN

.. list-table:: Release 1.1 (run 15) against this layout, flow figures at SS and FF
   :header-rows: 1

   * - figure
     - release 1.1
     - release 2.0, second layout
   * - core_clk period
     - 0.851 ns
     - 0.800 ns
   * - setup at SS, placed
     - +58.9 ps (release 1.0's placement)
     - +33.2 ps
   * - setup at SS, routed
     - +23.3 ps
     - +15.1 ps
   * - hold at FF, routed
     - +7.6 ps
     - +9.5 ps
   * - cells synthesized, placed area
     - 77,967; 19,300 um2
     - 77,521; 19,535 um2 (67%)
   * - core_clk insertion, skew (routed)
     - 321.2 ps, 40.0 ps
     - 313.1 ps, 37.2 ps
   * - SLVT share
     - 3.19%
     - 3.07%

Not run here: the hand-off view checks, the own checks and the whole sign-off
of the second layout, which run 17 made on a clean clone.
