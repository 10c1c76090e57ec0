Flat timing of calne_rtb
========================

The top was linked with the final netlists of every level, each read with the parasitics extracted for its views (a partition's once for each of its instances), and timed in every mode at the slow and fast corners with propagated clocks, the top's constraints and each partition's own exceptions.

Results
-------

====== ====== ============== ============== ============== ==============
Mode   Corner Setup WNS (ps) Setup TNS (ps) Hold WNS (ps)  Hold TNS (ps)
====== ====== ============== ============== ============== ==============
func   FF     170.6          0.0            0.0            0.0
func   SS     5.4            0.0            21.0           0.0
shift  FF     754.8          0.0            0.0            0.0
shift  SS     574.9          0.0            21.0           0.0
====== ====== ============== ============== ============== ==============

Drivers without parasitics: 3055 in func ss, 3055 in func ff, 3055 in shift ss, 3055 in shift ff.

Worst paths across partition boundaries
---------------------------------------

The worst endpoints whose path starts in one level and ends in another.

Setup, func, FF
~~~~~~~~~~~~~~~

========== =============================================================== ===========================================
Slack (ps) Startpoint                                                      Endpoint
========== =============================================================== ===========================================
199.1      ``u_bank2/u_response_queue.rs_data[511]$_SDFF_PP0_/QN``         ``scan_out[5]``
200.3      ``u_bank0/u_response_queue.rs_data[511]$_SDFF_PP0_/QN``         ``scan_out[1]``
207.2      ``u_bank2/u_response_queue.g_entry[2].entry_q[421]$_DFF_P_/QN`` ``scan_out[4]``
208.8      ``u_bank0/u_response_queue.g_entry[2].entry_q[421]$_DFF_P_/QN`` ``scan_out[0]``
243.1      ``ack_valid[0]``                                                ``u_tracker/u_ack_cdc.in_any$_SDFF_PP0_/D``
========== =============================================================== ===========================================

Hold, func, FF
~~~~~~~~~~~~~~

========== =================================================== =============================================
Slack (ps) Startpoint                                          Endpoint
========== =================================================== =============================================
18.0       ``u_tracker/u_replay_q.rp_dest[14]$_DFFE_PP_/QN``   ``u_replay.request_q[14]$_DFF_P_/D``
18.2       ``u_tracker/u_replay_q.rp_gen[0]$_DFFE_PP_/QN``     ``u_replay.request_q[48]$_DFF_P_/D``
18.5       ``u_tracker/u_replay_q.rp_seq[16]$_DFFE_PP_/QN``    ``u_replay.request_q[32]$_DFF_P_/D``
89.5       ``u_tracker/u_ack_cdc.u_tx_down_sync.q$_DFF_P_/QN`` ``ack_ready``
100.0      ``ack_slot[29]``                                    ``u_tracker/u_ack_cdc.in_slot[29]$_DFF_P_/D``
========== =================================================== =============================================

Setup, func, SS
~~~~~~~~~~~~~~~

========== ======================================================= ====================================================
Slack (ps) Startpoint                                              Endpoint
========== ======================================================= ====================================================
19.9       ``ack_slot[31]``                                        ``u_tracker/u_ack_cdc.in_slot[31]$_DFF_P_/D``
23.1       ``u_bank2/u_response_queue.rs_data[511]$_SDFF_PP0_/QN`` ``scan_out[5]``
24.2       ``ack_valid[0]``                                        ``u_tracker/u_ack_cdc.in_any$_SDFF_PP0_/D``
26.4       ``u_bank0/u_response_queue.rs_data[511]$_SDFF_PP0_/QN`` ``scan_out[1]``
35.5       ``u_bank0/u_response_queue.rs_data[170]$_SDFF_PP0_/QN`` ``u_replay.u_buffer.g_entry[1].data[170]$_DFF_P_/D``
========== ======================================================= ====================================================

Hold, func, SS
~~~~~~~~~~~~~~

========== ==================================================== =============================================
Slack (ps) Startpoint                                           Endpoint
========== ==================================================== =============================================
56.1       ``u_tracker/u_alloc.al_slot[3]$_DFF_P_/QN``          ``u_steer.al_slot_q[3]$_DFF_P_/D``
177.3      ``u_tracker/u_ack_cdc.u_tx_down_sync.q$_DFF_P_/QN``  ``ack_ready``
191.7      ``u_tracker/u_ack_cdc.entry_valid[28]$_DFFE_PP_/QN`` ``scan_out[9]``
215.7      ``ack_slot[29]``                                     ``u_tracker/u_ack_cdc.in_slot[29]$_DFF_P_/D``
226.2      ``ack_slot[8]``                                      ``u_tracker/u_ack_cdc.in_slot[8]$_DFF_P_/D``
========== ==================================================== =============================================

Setup, shift, FF
~~~~~~~~~~~~~~~~

========== =============================================================== =================================================
Slack (ps) Startpoint                                                      Endpoint
========== =============================================================== =================================================
2244.6     ``u_bank2/u_response_queue.rs_data[511]$_SDFF_PP0_/QN``         ``scan_out[5]``
2245.8     ``u_bank0/u_response_queue.rs_data[511]$_SDFF_PP0_/QN``         ``scan_out[1]``
2252.7     ``u_bank2/u_response_queue.g_entry[2].entry_q[421]$_DFF_P_/QN`` ``scan_out[4]``
2254.3     ``u_bank0/u_response_queue.g_entry[2].entry_q[421]$_DFF_P_/QN`` ``scan_out[0]``
2256.3     ``scan_in[9]``                                                  ``u_tracker/u_ack_cdc.in_valid[3]$_SDFF_PP0_/SI``
========== =============================================================== =================================================

Hold, shift, FF
~~~~~~~~~~~~~~~

========== =================================================== =============================================
Slack (ps) Startpoint                                          Endpoint
========== =================================================== =============================================
18.0       ``u_tracker/u_replay_q.rp_dest[14]$_DFFE_PP_/QN``   ``u_replay.request_q[14]$_DFF_P_/D``
18.2       ``u_tracker/u_replay_q.rp_gen[0]$_DFFE_PP_/QN``     ``u_replay.request_q[48]$_DFF_P_/D``
18.5       ``u_tracker/u_replay_q.rp_seq[16]$_DFFE_PP_/QN``    ``u_replay.request_q[32]$_DFF_P_/D``
89.5       ``u_tracker/u_ack_cdc.u_tx_down_sync.q$_DFF_P_/QN`` ``ack_ready``
100.0      ``ack_slot[29]``                                    ``u_tracker/u_ack_cdc.in_slot[29]$_DFF_P_/D``
========== =================================================== =============================================

Setup, shift, SS
~~~~~~~~~~~~~~~~

========== =============================================================== =================================================
Slack (ps) Startpoint                                                      Endpoint
========== =============================================================== =================================================
2052.3     ``scan_in[9]``                                                  ``u_tracker/u_ack_cdc.in_valid[3]$_SDFF_PP0_/SI``
2068.6     ``u_bank2/u_response_queue.rs_data[511]$_SDFF_PP0_/QN``         ``scan_out[5]``
2071.9     ``u_bank0/u_response_queue.rs_data[511]$_SDFF_PP0_/QN``         ``scan_out[1]``
2090.2     ``u_bank2/u_response_queue.g_entry[2].entry_q[421]$_DFF_P_/QN`` ``scan_out[4]``
2096.9     ``u_bank0/u_response_queue.g_entry[2].entry_q[421]$_DFF_P_/QN`` ``scan_out[0]``
========== =============================================================== =================================================

Hold, shift, SS
~~~~~~~~~~~~~~~

========== ==================================================== =============================================
Slack (ps) Startpoint                                           Endpoint
========== ==================================================== =============================================
56.1       ``u_tracker/u_alloc.al_slot[3]$_DFF_P_/QN``          ``u_steer.al_slot_q[3]$_DFF_P_/D``
177.3      ``u_tracker/u_ack_cdc.u_tx_down_sync.q$_DFF_P_/QN``  ``ack_ready``
191.7      ``u_tracker/u_ack_cdc.entry_valid[28]$_DFFE_PP_/QN`` ``scan_out[9]``
215.7      ``ack_slot[29]``                                     ``u_tracker/u_ack_cdc.in_slot[29]$_DFF_P_/D``
226.2      ``ack_slot[8]``                                      ``u_tracker/u_ack_cdc.in_slot[8]$_DFF_P_/D``
========== ==================================================== =============================================

Verdict: FLAT PASS calne_rtb
