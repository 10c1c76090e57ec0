Flat timing of calne_rtb
========================

The top was linked with the final netlists of every level, each read with the parasitics extracted for its views (a partition's once for each of its instances), and timed in every mode at the slow and fast corners with propagated clocks, the top's constraints and each partition's own exceptions.

Results
-------

====== ====== ============== ============== ============== ==============
Mode   Corner Setup WNS (ps) Setup TNS (ps) Hold WNS (ps)  Hold TNS (ps)
====== ====== ============== ============== ============== ==============
func   FF     195.9          0.0            7.9            0.0
func   SS     9.9            0.0            25.1           0.0
shift  FF     764.2          0.0            7.9            0.0
shift  SS     604.5          0.0            25.1           0.0
====== ====== ============== ============== ============== ==============

Drivers without parasitics: 3153 in func ss, 3153 in func ff, 3153 in shift ss, 3153 in shift ff.

Worst paths across partition boundaries
---------------------------------------

The worst endpoints whose path starts in one level and ends in another.

Setup, func, FF
~~~~~~~~~~~~~~~

========== =============================================================== ============================================
Slack (ps) Startpoint                                                      Endpoint
========== =============================================================== ============================================
206.4      ``u_bank2/write_data_q[487]$_DFF_P_/QN``                        ``scan_out[5]``
206.5      ``u_bank2/u_response_queue.g_entry[1].entry_q[435]$_DFF_P_/QN`` ``scan_out[4]``
222.2      ``u_bank0/write_data_q[487]$_DFF_P_/QN``                        ``scan_out[1]``
225.2      ``u_bank0/u_response_queue.g_entry[1].entry_q[435]$_DFF_P_/QN`` ``scan_out[0]``
242.4      ``ack_slot[4]``                                                 ``u_tracker/u_ack_cdc.in_slot[4]$_DFF_P_/D``
========== =============================================================== ============================================

Hold, func, FF
~~~~~~~~~~~~~~

========== =================================================== =============================================
Slack (ps) Startpoint                                          Endpoint
========== =================================================== =============================================
80.7       ``u_tracker/u_ack_cdc.entry_slot[17]$_DFFE_PP_/QN`` ``scan_out[9]``
109.7      ``u_tracker/u_ack_cdc.u_tx_down_sync.q$_DFF_P_/QN`` ``ack_ready``
124.1      ``ack_gen[7]``                                      ``u_tracker/u_ack_cdc.in_gen[7]$_DFF_P_/D``
130.3      ``ack_slot[21]``                                    ``u_tracker/u_ack_cdc.in_slot[21]$_DFF_P_/D``
132.9      ``ack_slot[29]``                                    ``u_tracker/u_ack_cdc.in_slot[29]$_DFF_P_/D``
========== =================================================== =============================================

Setup, func, SS
~~~~~~~~~~~~~~~

========== =============================================================== ====================================================
Slack (ps) Startpoint                                                      Endpoint
========== =============================================================== ====================================================
30.4       ``u_bank2/write_data_q[487]$_DFF_P_/QN``                        ``scan_out[5]``
37.3       ``ack_slot[4]``                                                 ``u_tracker/u_ack_cdc.in_slot[4]$_DFF_P_/D``
38.9       ``ack_slot[30]``                                                ``u_tracker/u_ack_cdc.in_slot[30]$_DFF_P_/D``
45.1       ``u_bank2/u_response_queue.rs_data[262]$_SDFF_PP0_/QN``         ``u_replay.u_buffer.g_entry[8].data[262]$_DFF_P_/D``
45.4       ``u_bank2/u_response_queue.g_entry[1].entry_q[435]$_DFF_P_/QN`` ``scan_out[4]``
========== =============================================================== ====================================================

Hold, func, SS
~~~~~~~~~~~~~~

========== =================================================== ==================================
Slack (ps) Startpoint                                          Endpoint
========== =================================================== ==================================
41.4       ``u_tracker/u_alloc.al_slot[1]$_DFF_P_/QN``         ``u_steer.al_slot_q[1]$_DFF_P_/D``
47.3       ``u_tracker/u_alloc.al_slot[7]$_DFF_P_/QN``         ``u_steer.al_slot_q[7]$_DFF_P_/D``
50.8       ``u_tracker/u_alloc.al_slot[4]$_DFF_P_/QN``         ``u_steer.al_slot_q[4]$_DFF_P_/D``
150.1      ``u_tracker/u_ack_cdc.entry_slot[17]$_DFFE_PP_/QN`` ``scan_out[9]``
199.2      ``u_tracker/u_ack_cdc.u_tx_down_sync.q$_DFF_P_/QN`` ``ack_ready``
========== =================================================== ==================================

Setup, shift, FF
~~~~~~~~~~~~~~~~

========== =============================================================== =================================================
Slack (ps) Startpoint                                                      Endpoint
========== =============================================================== =================================================
2251.9     ``u_bank2/write_data_q[487]$_DFF_P_/QN``                        ``scan_out[5]``
2252.0     ``u_bank2/u_response_queue.g_entry[1].entry_q[435]$_DFF_P_/QN`` ``scan_out[4]``
2263.1     ``scan_in[9]``                                                  ``u_tracker/u_ack_cdc.in_valid[3]$_SDFF_PP0_/SI``
2267.7     ``u_bank0/write_data_q[487]$_DFF_P_/QN``                        ``scan_out[1]``
2270.7     ``u_bank0/u_response_queue.g_entry[1].entry_q[435]$_DFF_P_/QN`` ``scan_out[0]``
========== =============================================================== =================================================

Hold, shift, FF
~~~~~~~~~~~~~~~

========== =================================================== =============================================
Slack (ps) Startpoint                                          Endpoint
========== =================================================== =============================================
80.7       ``u_tracker/u_ack_cdc.entry_slot[17]$_DFFE_PP_/QN`` ``scan_out[9]``
109.7      ``u_tracker/u_ack_cdc.u_tx_down_sync.q$_DFF_P_/QN`` ``ack_ready``
124.1      ``ack_gen[7]``                                      ``u_tracker/u_ack_cdc.in_gen[7]$_DFF_P_/D``
130.3      ``ack_slot[21]``                                    ``u_tracker/u_ack_cdc.in_slot[21]$_DFF_P_/D``
132.9      ``ack_slot[29]``                                    ``u_tracker/u_ack_cdc.in_slot[29]$_DFF_P_/D``
========== =================================================== =============================================

Setup, shift, SS
~~~~~~~~~~~~~~~~

========== =============================================================== =================================================
Slack (ps) Startpoint                                                      Endpoint
========== =============================================================== =================================================
2075.9     ``u_bank2/write_data_q[487]$_DFF_P_/QN``                        ``scan_out[5]``
2079.3     ``scan_in[9]``                                                  ``u_tracker/u_ack_cdc.in_valid[3]$_SDFF_PP0_/SI``
2090.9     ``u_bank2/u_response_queue.g_entry[1].entry_q[435]$_DFF_P_/QN`` ``scan_out[4]``
2110.7     ``u_bank0/write_data_q[487]$_DFF_P_/QN``                        ``scan_out[1]``
2121.7     ``u_bank0/u_response_queue.g_entry[1].entry_q[435]$_DFF_P_/QN`` ``scan_out[0]``
========== =============================================================== =================================================

Hold, shift, SS
~~~~~~~~~~~~~~~

========== =================================================== ==================================
Slack (ps) Startpoint                                          Endpoint
========== =================================================== ==================================
41.4       ``u_tracker/u_alloc.al_slot[1]$_DFF_P_/QN``         ``u_steer.al_slot_q[1]$_DFF_P_/D``
47.3       ``u_tracker/u_alloc.al_slot[7]$_DFF_P_/QN``         ``u_steer.al_slot_q[7]$_DFF_P_/D``
50.8       ``u_tracker/u_alloc.al_slot[4]$_DFF_P_/QN``         ``u_steer.al_slot_q[4]$_DFF_P_/D``
150.1      ``u_tracker/u_ack_cdc.entry_slot[17]$_DFFE_PP_/QN`` ``scan_out[9]``
199.2      ``u_tracker/u_ack_cdc.u_tx_down_sync.q$_DFF_P_/QN`` ``ack_ready``
========== =================================================== ==================================

Verdict: FLAT PASS calne_rtb
