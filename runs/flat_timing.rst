Flat timing of calne_rtb
========================

The top was linked with the final netlists of every level, each read with the parasitics extracted for its views (a partition's once for each of its instances), and timed in every mode at the slow and fast corners with propagated clocks, the top's constraints and each partition's own exceptions.

Results
-------

====== ====== ============== ============== ============== ==============
Mode   Corner Setup WNS (ps) Setup TNS (ps) Hold WNS (ps)  Hold TNS (ps)
====== ====== ============== ============== ============== ==============
func   FF     208.9          0.0            7.8            0.0
func   SS     16.6           0.0            27.9           0.0
shift  FF     763.7          0.0            7.8            0.0
shift  SS     603.1          0.0            27.9           0.0
====== ====== ============== ============== ============== ==============

Drivers without parasitics: 3151 in func ss, 3151 in func ff, 3151 in shift ss, 3151 in shift ff.

Worst paths across partition boundaries
---------------------------------------

The worst endpoints whose path starts in one level and ends in another.

Setup, func, FF
~~~~~~~~~~~~~~~

========== ======================================================= =======================================================
Slack (ps) Startpoint                                              Endpoint
========== ======================================================= =======================================================
208.9      ``u_bank0/u_read_queue.row_q[0][3]$_DFFE_PP_/QN``       ``scan_out[0]``
211.6      ``u_bank2/u_read_queue.row_q[0][3]$_DFFE_PP_/QN``       ``scan_out[4]``
217.5      ``scan_in[6]``                                          ``u_bank3/u_read_queue.row_q[0][2]$_DFFE_PP_/SI``
221.6      ``scan_in[7]``                                          ``u_bank3/u_response_queue.rs_data[508]$_SDFF_PP0_/SI``
224.6      ``u_bank2/u_response_queue.rs_data[511]$_SDFF_PP0_/QN`` ``scan_out[5]``
========== ======================================================= =======================================================

Hold, func, FF
~~~~~~~~~~~~~~

========== =================================================== =============================================
Slack (ps) Startpoint                                          Endpoint
========== =================================================== =============================================
88.8       ``u_tracker/u_ack_cdc.entry_slot[32]$_DFFE_PP_/QN`` ``scan_out[9]``
107.4      ``u_tracker/u_ack_cdc.u_tx_down_sync.q$_DFF_P_/QN`` ``ack_ready``
112.0      ``ack_slot[2]``                                     ``u_tracker/u_ack_cdc.in_slot[2]$_DFF_P_/D``
116.0      ``ack_slot[19]``                                    ``u_tracker/u_ack_cdc.in_slot[19]$_DFF_P_/D``
120.3      ``ack_slot[6]``                                     ``u_tracker/u_ack_cdc.in_slot[6]$_DFF_P_/D``
========== =================================================== =============================================

Setup, func, SS
~~~~~~~~~~~~~~~

========== ================================================= =======================================================
Slack (ps) Startpoint                                        Endpoint
========== ================================================= =======================================================
16.8       ``u_bank0/u_read_queue.row_q[0][3]$_DFFE_PP_/QN`` ``scan_out[0]``
22.6       ``u_bank2/u_read_queue.row_q[0][3]$_DFFE_PP_/QN`` ``scan_out[4]``
25.4       ``ack_valid[2]``                                  ``u_tracker/u_ack_cdc.in_any$_SDFF_PP0_/D``
25.5       ``scan_in[7]``                                    ``u_bank3/u_response_queue.rs_data[508]$_SDFF_PP0_/SI``
29.6       ``scan_in[6]``                                    ``u_bank3/u_read_queue.row_q[0][2]$_DFFE_PP_/SI``
========== ================================================= =======================================================

Hold, func, SS
~~~~~~~~~~~~~~

========== =================================================== =============================================
Slack (ps) Startpoint                                          Endpoint
========== =================================================== =============================================
166.7      ``u_tracker/u_ack_cdc.entry_slot[32]$_DFFE_PP_/QN`` ``scan_out[9]``
196.2      ``u_tracker/u_ack_cdc.u_tx_down_sync.q$_DFF_P_/QN`` ``ack_ready``
240.4      ``ack_slot[19]``                                    ``u_tracker/u_ack_cdc.in_slot[19]$_DFF_P_/D``
250.8      ``ack_slot[6]``                                     ``u_tracker/u_ack_cdc.in_slot[6]$_DFF_P_/D``
251.7      ``ack_slot[31]``                                    ``u_tracker/u_ack_cdc.in_slot[31]$_DFF_P_/D``
========== =================================================== =============================================

Setup, shift, FF
~~~~~~~~~~~~~~~~

========== ======================================================= =======================================================
Slack (ps) Startpoint                                              Endpoint
========== ======================================================= =======================================================
2254.4     ``u_bank0/u_read_queue.row_q[0][3]$_DFFE_PP_/QN``       ``scan_out[0]``
2257.1     ``u_bank2/u_read_queue.row_q[0][3]$_DFFE_PP_/QN``       ``scan_out[4]``
2263.0     ``scan_in[6]``                                          ``u_bank3/u_read_queue.row_q[0][2]$_DFFE_PP_/SI``
2267.1     ``scan_in[7]``                                          ``u_bank3/u_response_queue.rs_data[508]$_SDFF_PP0_/SI``
2270.1     ``u_bank2/u_response_queue.rs_data[511]$_SDFF_PP0_/QN`` ``scan_out[5]``
========== ======================================================= =======================================================

Hold, shift, FF
~~~~~~~~~~~~~~~

========== =================================================== =============================================
Slack (ps) Startpoint                                          Endpoint
========== =================================================== =============================================
88.8       ``u_tracker/u_ack_cdc.entry_slot[32]$_DFFE_PP_/QN`` ``scan_out[9]``
107.4      ``u_tracker/u_ack_cdc.u_tx_down_sync.q$_DFF_P_/QN`` ``ack_ready``
112.0      ``ack_slot[2]``                                     ``u_tracker/u_ack_cdc.in_slot[2]$_DFF_P_/D``
116.0      ``ack_slot[19]``                                    ``u_tracker/u_ack_cdc.in_slot[19]$_DFF_P_/D``
120.3      ``ack_slot[6]``                                     ``u_tracker/u_ack_cdc.in_slot[6]$_DFF_P_/D``
========== =================================================== =============================================

Setup, shift, SS
~~~~~~~~~~~~~~~~

========== ================================================= =======================================================
Slack (ps) Startpoint                                        Endpoint
========== ================================================= =======================================================
2062.3     ``u_bank0/u_read_queue.row_q[0][3]$_DFFE_PP_/QN`` ``scan_out[0]``
2068.1     ``u_bank2/u_read_queue.row_q[0][3]$_DFFE_PP_/QN`` ``scan_out[4]``
2068.1     ``scan_in[9]``                                    ``u_tracker/u_ack_cdc.read_binary_rx[2]$_DFF_P_/SI``
2071.0     ``scan_in[7]``                                    ``u_bank3/u_response_queue.rs_data[508]$_SDFF_PP0_/SI``
2075.1     ``scan_in[6]``                                    ``u_bank3/u_read_queue.row_q[0][2]$_DFFE_PP_/SI``
========== ================================================= =======================================================

Hold, shift, SS
~~~~~~~~~~~~~~~

========== =================================================== =============================================
Slack (ps) Startpoint                                          Endpoint
========== =================================================== =============================================
166.7      ``u_tracker/u_ack_cdc.entry_slot[32]$_DFFE_PP_/QN`` ``scan_out[9]``
196.2      ``u_tracker/u_ack_cdc.u_tx_down_sync.q$_DFF_P_/QN`` ``ack_ready``
240.4      ``ack_slot[19]``                                    ``u_tracker/u_ack_cdc.in_slot[19]$_DFF_P_/D``
250.8      ``ack_slot[6]``                                     ``u_tracker/u_ack_cdc.in_slot[6]$_DFF_P_/D``
251.7      ``ack_slot[31]``                                    ``u_tracker/u_ack_cdc.in_slot[31]$_DFF_P_/D``
========== =================================================== =============================================

Verdict: FLAT PASS calne_rtb
