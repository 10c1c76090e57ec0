Flat timing of calne_rtb
========================

The top was linked with the final netlists of every level, each read with the parasitics extracted for its views (a partition's once for each of its instances), and timed in every mode at the slow and fast corners with propagated clocks, the top's constraints and each partition's own exceptions.

Results
-------

====== ====== ============== ============== ============== ==============
Mode   Corner Setup WNS (ps) Setup TNS (ps) Hold WNS (ps)  Hold TNS (ps)
====== ====== ============== ============== ============== ==============
func   FF     208.9          0.0            7.8            0.0
func   SS     -26.3          -62.0          27.9           0.0
shift  FF     763.7          0.0            7.8            0.0
shift  SS     603.1          0.0            27.9           0.0
====== ====== ============== ============== ============== ==============

Drivers without parasitics: 3151 in func ss, 3151 in func ff, 3151 in shift ss, 3151 in shift ff.

Worst paths across partition boundaries
---------------------------------------

The worst endpoints whose path starts in one level and ends in another.

Setup, func, FF
~~~~~~~~~~~~~~~

========== ================================================= =================================================
Slack (ps) Startpoint                                        Endpoint
========== ================================================= =================================================
208.9      ``u_bank0/u_read_queue.row_q[0][3]$_DFFE_PP_/QN`` ``scan_out[0]``
211.6      ``u_bank2/u_read_queue.row_q[0][3]$_DFFE_PP_/QN`` ``scan_out[4]``
217.5      ``scan_in[6]``                                    ``u_bank3/u_read_queue.row_q[0][2]$_DFFE_PP_/SI``
218.1      ``ack_slot[10]``                                  ``u_tracker/u_ack_cdc.in_slot[10]$_DFF_P_/D``
220.5      ``ack_valid[2]``                                  ``u_tracker/u_ack_cdc.in_any$_SDFF_PP0_/D``
========== ================================================= =================================================

Hold, func, FF
~~~~~~~~~~~~~~

========== =================================================== =============================================
Slack (ps) Startpoint                                          Endpoint
========== =================================================== =============================================
88.8       ``u_tracker/u_ack_cdc.entry_slot[32]$_DFFE_PP_/QN`` ``scan_out[9]``
107.4      ``u_tracker/u_ack_cdc.u_tx_down_sync.q$_DFF_P_/QN`` ``ack_ready``
127.6      ``ack_slot[25]``                                    ``u_tracker/u_ack_cdc.in_slot[25]$_DFF_P_/D``
128.4      ``ack_slot[2]``                                     ``u_tracker/u_ack_cdc.in_slot[2]$_DFF_P_/D``
132.8      ``ack_slot[8]``                                     ``u_tracker/u_ack_cdc.in_slot[8]$_DFF_P_/D``
========== =================================================== =============================================

Setup, func, SS
~~~~~~~~~~~~~~~

========== ================ ====================================================
Slack (ps) Startpoint       Endpoint
========== ================ ====================================================
-26.3      ``ack_gen[5]``   ``u_tracker/u_ack_cdc.in_gen[5]$_DFF_P_/D``
-16.0      ``ack_slot[10]`` ``u_tracker/u_ack_cdc.in_slot[10]$_DFF_P_/D``
-7.8       ``ack_slot[4]``  ``u_tracker/u_ack_cdc.in_slot[4]$_DFF_P_/D``
-7.7       ``ack_valid[2]`` ``u_tracker/u_ack_cdc.in_any$_SDFF_PP0_/D``
-4.3       ``scan_in[9]``   ``u_tracker/u_ack_cdc.read_binary_rx[2]$_DFF_P_/SI``
========== ================ ====================================================

Hold, func, SS
~~~~~~~~~~~~~~

========== =================================================== =============================================
Slack (ps) Startpoint                                          Endpoint
========== =================================================== =============================================
166.7      ``u_tracker/u_ack_cdc.entry_slot[32]$_DFFE_PP_/QN`` ``scan_out[9]``
196.2      ``u_tracker/u_ack_cdc.u_tx_down_sync.q$_DFF_P_/QN`` ``ack_ready``
264.9      ``ack_slot[25]``                                    ``u_tracker/u_ack_cdc.in_slot[25]$_DFF_P_/D``
275.2      ``ack_slot[8]``                                     ``u_tracker/u_ack_cdc.in_slot[8]$_DFF_P_/D``
280.5      ``ack_slot[0]``                                     ``u_tracker/u_ack_cdc.in_slot[0]$_DFF_P_/D``
========== =================================================== =============================================

Setup, shift, FF
~~~~~~~~~~~~~~~~

========== ================================================= =======================================================
Slack (ps) Startpoint                                        Endpoint
========== ================================================= =======================================================
2239.8     ``scan_in[9]``                                    ``u_tracker/u_ack_cdc.read_binary_rx[2]$_DFF_P_/SI``
2254.4     ``u_bank0/u_read_queue.row_q[0][3]$_DFFE_PP_/QN`` ``scan_out[0]``
2257.1     ``u_bank2/u_read_queue.row_q[0][3]$_DFFE_PP_/QN`` ``scan_out[4]``
2263.0     ``scan_in[6]``                                    ``u_bank3/u_read_queue.row_q[0][2]$_DFFE_PP_/SI``
2267.1     ``scan_in[7]``                                    ``u_bank3/u_response_queue.rs_data[508]$_SDFF_PP0_/SI``
========== ================================================= =======================================================

Hold, shift, FF
~~~~~~~~~~~~~~~

========== =================================================== =============================================
Slack (ps) Startpoint                                          Endpoint
========== =================================================== =============================================
88.8       ``u_tracker/u_ack_cdc.entry_slot[32]$_DFFE_PP_/QN`` ``scan_out[9]``
107.4      ``u_tracker/u_ack_cdc.u_tx_down_sync.q$_DFF_P_/QN`` ``ack_ready``
127.6      ``ack_slot[25]``                                    ``u_tracker/u_ack_cdc.in_slot[25]$_DFF_P_/D``
128.4      ``ack_slot[2]``                                     ``u_tracker/u_ack_cdc.in_slot[2]$_DFF_P_/D``
132.8      ``ack_slot[8]``                                     ``u_tracker/u_ack_cdc.in_slot[8]$_DFF_P_/D``
========== =================================================== =============================================

Setup, shift, SS
~~~~~~~~~~~~~~~~

========== ================================================= =======================================================
Slack (ps) Startpoint                                        Endpoint
========== ================================================= =======================================================
1995.7     ``scan_in[9]``                                    ``u_tracker/u_ack_cdc.read_binary_rx[2]$_DFF_P_/SI``
2062.3     ``u_bank0/u_read_queue.row_q[0][3]$_DFFE_PP_/QN`` ``scan_out[0]``
2068.1     ``u_bank2/u_read_queue.row_q[0][3]$_DFFE_PP_/QN`` ``scan_out[4]``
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
264.9      ``ack_slot[25]``                                    ``u_tracker/u_ack_cdc.in_slot[25]$_DFF_P_/D``
275.2      ``ack_slot[8]``                                     ``u_tracker/u_ack_cdc.in_slot[8]$_DFF_P_/D``
280.5      ``ack_slot[0]``                                     ``u_tracker/u_ack_cdc.in_slot[0]$_DFF_P_/D``
========== =================================================== =============================================

Verdict: FLAT FAIL calne_rtb: setup WNS -26.3 ps in func at SS
