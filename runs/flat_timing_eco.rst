Flat timing of calne_rtb
========================

The top was linked with the final netlists of every level, each read with the parasitics extracted for its views (a partition's once for each of its instances), and timed in every mode at the slow and fast corners with propagated clocks, the top's constraints and each partition's own exceptions.

Results
-------

====== ====== ============== ============== ============== ==============
Mode   Corner Setup WNS (ps) Setup TNS (ps) Hold WNS (ps)  Hold TNS (ps)
====== ====== ============== ============== ============== ==============
func   FF     203.5          0.0            4.8            0.0
func   SS     11.9           0.0            25.2           0.0
shift  FF     764.2          0.0            4.8            0.0
shift  SS     604.5          0.0            25.2           0.0
====== ====== ============== ============== ============== ==============

Drivers without parasitics: 3157 in func ss, 3157 in func ff, 3157 in shift ss, 3157 in shift ff.

Worst paths across partition boundaries
---------------------------------------

The worst endpoints whose path starts in one level and ends in another.

Setup, func, FF
~~~~~~~~~~~~~~~

========== =============================================================== ===============================================================
Slack (ps) Startpoint                                                      Endpoint
========== =============================================================== ===============================================================
203.5      ``u_bank2/write_data_q[487]$_DFF_P_/QN``                        ``scan_out[5]``
206.3      ``u_bank2/u_response_queue.g_entry[1].entry_q[435]$_DFF_P_/QN`` ``scan_out[4]``
212.5      ``u_bank0/write_data_q[487]$_DFF_P_/QN``                        ``scan_out[1]``
217.7      ``u_bank0/u_response_queue.g_entry[1].entry_q[435]$_DFF_P_/QN`` ``scan_out[0]``
219.6      ``scan_in[6]``                                                  ``u_bank3/u_response_queue.g_entry[2].entry_q[435]$_DFF_P_/SI``
========== =============================================================== ===============================================================

Hold, func, FF
~~~~~~~~~~~~~~

========== =================================================== =============================================
Slack (ps) Startpoint                                          Endpoint
========== =================================================== =============================================
15.7       ``scan_in[1]``                                      ``u_bank0/rst_q$_DFF_P_/SI``
17.5       ``u_tracker/u_replay_q.rp_dest[1]$_DFFE_PP_/QN``    ``u_replay.request_q[1]$_DFF_P_/D``
94.5       ``u_tracker/u_ack_cdc.entry_slot[17]$_DFFE_PP_/QN`` ``scan_out[9]``
106.5      ``u_tracker/u_ack_cdc.u_tx_down_sync.q$_DFF_P_/QN`` ``ack_ready``
109.3      ``ack_slot[12]``                                    ``u_tracker/u_ack_cdc.in_slot[12]$_DFF_P_/D``
========== =================================================== =============================================

Setup, func, SS
~~~~~~~~~~~~~~~

========== ======================================================= =====================================================
Slack (ps) Startpoint                                              Endpoint
========== ======================================================= =====================================================
27.0       ``u_bank2/write_data_q[487]$_DFF_P_/QN``                ``scan_out[5]``
34.4       ``u_bank2/u_response_queue.rs_data[478]$_SDFF_PP0_/QN`` ``u_replay.u_buffer.g_entry[10].data[478]$_DFF_P_/D``
34.7       ``u_bank2/u_response_queue.rs_valid$_SDFF_PP0_/QN``     ``u_replay.evt_corr_valid$_DFF_P_/D``
34.8       ``u_bank2/u_response_queue.rs_data[478]$_SDFF_PP0_/QN`` ``u_replay.u_buffer.g_entry[1].data[478]$_DFF_P_/D``
34.9       ``u_bank2/u_response_queue.rs_data[478]$_SDFF_PP0_/QN`` ``u_replay.u_buffer.g_entry[2].data[478]$_DFF_P_/D``
========== ======================================================= =====================================================

Hold, func, SS
~~~~~~~~~~~~~~

========== =========================================== ==================================
Slack (ps) Startpoint                                  Endpoint
========== =========================================== ==================================
45.6       ``u_tracker/u_alloc.al_slot[5]$_DFF_P_/QN`` ``u_steer.al_slot_q[5]$_DFF_P_/D``
46.9       ``scan_in[1]``                              ``u_bank0/rst_q$_DFF_P_/SI``
48.7       ``u_tracker/u_alloc.al_gen[1]$_DFF_P_/QN``  ``u_steer.al_gen_q[1]$_DFF_P_/D``
50.2       ``u_tracker/u_alloc.al_slot[0]$_DFF_P_/QN`` ``u_steer.al_slot_q[0]$_DFF_P_/D``
51.2       ``u_tracker/u_alloc.al_slot[6]$_DFF_P_/QN`` ``u_steer.al_slot_q[6]$_DFF_P_/D``
========== =========================================== ==================================

Setup, shift, FF
~~~~~~~~~~~~~~~~

========== =============================================================== =================================================
Slack (ps) Startpoint                                                      Endpoint
========== =============================================================== =================================================
2249.0     ``u_bank2/write_data_q[487]$_DFF_P_/QN``                        ``scan_out[5]``
2251.8     ``u_bank2/u_response_queue.g_entry[1].entry_q[435]$_DFF_P_/QN`` ``scan_out[4]``
2258.0     ``u_bank0/write_data_q[487]$_DFF_P_/QN``                        ``scan_out[1]``
2262.3     ``scan_in[9]``                                                  ``u_tracker/u_ack_cdc.in_valid[3]$_SDFF_PP0_/SI``
2263.2     ``u_bank0/u_response_queue.g_entry[1].entry_q[435]$_DFF_P_/QN`` ``scan_out[0]``
========== =============================================================== =================================================

Hold, shift, FF
~~~~~~~~~~~~~~~

========== =================================================== =============================================
Slack (ps) Startpoint                                          Endpoint
========== =================================================== =============================================
17.5       ``u_tracker/u_replay_q.rp_dest[1]$_DFFE_PP_/QN``    ``u_replay.request_q[1]$_DFF_P_/D``
94.5       ``u_tracker/u_ack_cdc.entry_slot[17]$_DFFE_PP_/QN`` ``scan_out[9]``
106.5      ``u_tracker/u_ack_cdc.u_tx_down_sync.q$_DFF_P_/QN`` ``ack_ready``
109.3      ``ack_slot[12]``                                    ``u_tracker/u_ack_cdc.in_slot[12]$_DFF_P_/D``
127.1      ``ack_slot[23]``                                    ``u_tracker/u_ack_cdc.in_slot[23]$_DFF_P_/D``
========== =================================================== =============================================

Setup, shift, SS
~~~~~~~~~~~~~~~~

========== =============================================================== ===============================================================
Slack (ps) Startpoint                                                      Endpoint
========== =============================================================== ===============================================================
2072.5     ``u_bank2/write_data_q[487]$_DFF_P_/QN``                        ``scan_out[5]``
2077.7     ``scan_in[9]``                                                  ``u_tracker/u_ack_cdc.in_valid[3]$_SDFF_PP0_/SI``
2084.5     ``u_bank0/write_data_q[487]$_DFF_P_/QN``                        ``scan_out[1]``
2089.8     ``scan_in[6]``                                                  ``u_bank3/u_response_queue.g_entry[2].entry_q[435]$_DFF_P_/SI``
2091.1     ``u_bank2/u_response_queue.g_entry[1].entry_q[435]$_DFF_P_/QN`` ``scan_out[4]``
========== =============================================================== ===============================================================

Hold, shift, SS
~~~~~~~~~~~~~~~

========== =========================================== ==================================
Slack (ps) Startpoint                                  Endpoint
========== =========================================== ==================================
45.6       ``u_tracker/u_alloc.al_slot[5]$_DFF_P_/QN`` ``u_steer.al_slot_q[5]$_DFF_P_/D``
48.7       ``u_tracker/u_alloc.al_gen[1]$_DFF_P_/QN``  ``u_steer.al_gen_q[1]$_DFF_P_/D``
50.2       ``u_tracker/u_alloc.al_slot[0]$_DFF_P_/QN`` ``u_steer.al_slot_q[0]$_DFF_P_/D``
51.2       ``u_tracker/u_alloc.al_slot[6]$_DFF_P_/QN`` ``u_steer.al_slot_q[6]$_DFF_P_/D``
51.5       ``scan_in[1]``                              ``u_bank0/rst_q$_DFF_P_/SI``
========== =========================================== ==================================

Verdict: FLAT PASS calne_rtb
