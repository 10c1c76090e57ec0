Flat timing of calne_rtb
========================

The top was linked with the final netlists of every level, each read with the parasitics extracted for its views (a partition's once for each of its instances), and timed in every mode at the slow and fast corners with propagated clocks, the top's constraints and each partition's own exceptions.

Results
-------

====== ====== ============== ============== ============== ==============
Mode   Corner Setup WNS (ps) Setup TNS (ps) Hold WNS (ps)  Hold TNS (ps)
====== ====== ============== ============== ============== ==============
func   FF     196.1          0.0            6.6            0.0
func   SS     18.2           0.0            24.4           0.0
shift  FF     764.6          0.0            6.6            0.0
shift  SS     605.2          0.0            24.4           0.0
====== ====== ============== ============== ============== ==============

Drivers without parasitics: 3155 in func ss, 3155 in func ff, 3155 in shift ss, 3155 in shift ff.

Worst paths across partition boundaries
---------------------------------------

The worst endpoints whose path starts in one level and ends in another.

Setup, func, FF
~~~~~~~~~~~~~~~

========== =============================================================== ===============================================================
Slack (ps) Startpoint                                                      Endpoint
========== =============================================================== ===============================================================
196.1      ``u_bank0/u_response_queue.g_entry[1].entry_q[435]$_DFF_P_/QN`` ``scan_out[0]``
198.2      ``u_bank2/u_response_queue.g_entry[1].entry_q[435]$_DFF_P_/QN`` ``scan_out[4]``
205.6      ``u_bank2/write_data_q[487]$_DFF_P_/QN``                        ``scan_out[5]``
206.4      ``u_bank0/write_data_q[487]$_DFF_P_/QN``                        ``scan_out[1]``
214.7      ``scan_in[6]``                                                  ``u_bank3/u_response_queue.g_entry[2].entry_q[435]$_DFF_P_/SI``
========== =============================================================== ===============================================================

Hold, func, FF
~~~~~~~~~~~~~~

========== =================================================== ============================================
Slack (ps) Startpoint                                          Endpoint
========== =================================================== ============================================
18.5       ``u_tracker/u_replay_q.rp_len[7]$_DFFE_PP_/QN``     ``u_replay.request_q[47]$_DFF_P_/D``
92.8       ``u_tracker/u_ack_cdc.entry_slot[17]$_DFFE_PP_/QN`` ``scan_out[9]``
98.3       ``u_tracker/u_ack_cdc.u_tx_down_sync.q$_DFF_P_/QN`` ``ack_ready``
122.6      ``ack_slot[5]``                                     ``u_tracker/u_ack_cdc.in_slot[5]$_DFF_P_/D``
125.6      ``ack_gen[5]``                                      ``u_tracker/u_ack_cdc.in_gen[5]$_DFF_P_/D``
========== =================================================== ============================================

Setup, func, SS
~~~~~~~~~~~~~~~

========== =============================================================== ===============================================================
Slack (ps) Startpoint                                                      Endpoint
========== =============================================================== ===============================================================
25.8       ``u_bank0/u_response_queue.g_entry[1].entry_q[435]$_DFF_P_/QN`` ``scan_out[0]``
27.6       ``u_bank2/u_response_queue.g_entry[1].entry_q[435]$_DFF_P_/QN`` ``scan_out[4]``
34.4       ``scan_in[3]``                                                  ``u_bank1/rst_q$_DFF_P_/SI``
35.3       ``scan_in[6]``                                                  ``u_bank3/u_response_queue.g_entry[2].entry_q[435]$_DFF_P_/SI``
35.8       ``scan_in[7]``                                                  ``u_bank3/rst_q$_DFF_P_/SI``
========== =============================================================== ===============================================================

Hold, func, SS
~~~~~~~~~~~~~~

========== ================================================= ====================================
Slack (ps) Startpoint                                        Endpoint
========== ================================================= ====================================
47.1       ``u_tracker/u_replay_q.rp_len[7]$_DFFE_PP_/QN``   ``u_replay.request_q[47]$_DFF_P_/D``
49.3       ``u_tracker/u_replay_q.rp_dest[10]$_DFFE_PP_/QN`` ``u_replay.request_q[10]$_DFF_P_/D``
51.8       ``u_tracker/u_replay_q.rp_dest[5]$_DFFE_PP_/QN``  ``u_replay.request_q[5]$_DFF_P_/D``
51.8       ``u_tracker/u_replay_q.rp_dest[14]$_DFFE_PP_/QN`` ``u_replay.request_q[14]$_DFF_P_/D``
52.5       ``u_tracker/u_replay_q.rp_seq[11]$_DFFE_PP_/QN``  ``u_replay.request_q[27]$_DFF_P_/D``
========== ================================================= ====================================

Setup, shift, FF
~~~~~~~~~~~~~~~~

========== =============================================================== ===============================================================
Slack (ps) Startpoint                                                      Endpoint
========== =============================================================== ===============================================================
2241.6     ``u_bank0/u_response_queue.g_entry[1].entry_q[435]$_DFF_P_/QN`` ``scan_out[0]``
2243.7     ``u_bank2/u_response_queue.g_entry[1].entry_q[435]$_DFF_P_/QN`` ``scan_out[4]``
2251.1     ``u_bank2/write_data_q[487]$_DFF_P_/QN``                        ``scan_out[5]``
2251.9     ``u_bank0/write_data_q[487]$_DFF_P_/QN``                        ``scan_out[1]``
2260.2     ``scan_in[6]``                                                  ``u_bank3/u_response_queue.g_entry[2].entry_q[435]$_DFF_P_/SI``
========== =============================================================== ===============================================================

Hold, shift, FF
~~~~~~~~~~~~~~~

========== =================================================== ============================================
Slack (ps) Startpoint                                          Endpoint
========== =================================================== ============================================
18.5       ``u_tracker/u_replay_q.rp_len[7]$_DFFE_PP_/QN``     ``u_replay.request_q[47]$_DFF_P_/D``
92.8       ``u_tracker/u_ack_cdc.entry_slot[17]$_DFFE_PP_/QN`` ``scan_out[9]``
98.3       ``u_tracker/u_ack_cdc.u_tx_down_sync.q$_DFF_P_/QN`` ``ack_ready``
122.6      ``ack_slot[5]``                                     ``u_tracker/u_ack_cdc.in_slot[5]$_DFF_P_/D``
125.6      ``ack_gen[5]``                                      ``u_tracker/u_ack_cdc.in_gen[5]$_DFF_P_/D``
========== =================================================== ============================================

Setup, shift, SS
~~~~~~~~~~~~~~~~

========== =============================================================== ===============================================================
Slack (ps) Startpoint                                                      Endpoint
========== =============================================================== ===============================================================
2071.3     ``u_bank0/u_response_queue.g_entry[1].entry_q[435]$_DFF_P_/QN`` ``scan_out[0]``
2073.1     ``u_bank2/u_response_queue.g_entry[1].entry_q[435]$_DFF_P_/QN`` ``scan_out[4]``
2079.9     ``scan_in[3]``                                                  ``u_bank1/rst_q$_DFF_P_/SI``
2080.8     ``scan_in[6]``                                                  ``u_bank3/u_response_queue.g_entry[2].entry_q[435]$_DFF_P_/SI``
2081.3     ``scan_in[7]``                                                  ``u_bank3/rst_q$_DFF_P_/SI``
========== =============================================================== ===============================================================

Hold, shift, SS
~~~~~~~~~~~~~~~

========== ================================================= ====================================
Slack (ps) Startpoint                                        Endpoint
========== ================================================= ====================================
47.1       ``u_tracker/u_replay_q.rp_len[7]$_DFFE_PP_/QN``   ``u_replay.request_q[47]$_DFF_P_/D``
49.3       ``u_tracker/u_replay_q.rp_dest[10]$_DFFE_PP_/QN`` ``u_replay.request_q[10]$_DFF_P_/D``
51.8       ``u_tracker/u_replay_q.rp_dest[5]$_DFFE_PP_/QN``  ``u_replay.request_q[5]$_DFF_P_/D``
51.8       ``u_tracker/u_replay_q.rp_dest[14]$_DFFE_PP_/QN`` ``u_replay.request_q[14]$_DFF_P_/D``
52.5       ``u_tracker/u_replay_q.rp_seq[11]$_DFFE_PP_/QN``  ``u_replay.request_q[27]$_DFF_P_/D``
========== ================================================= ====================================

Verdict: FLAT PASS calne_rtb
