Flat timing of calne_rtb
========================

The top was linked with the final netlists of every level, each read with the parasitics extracted for its views (a partition's once for each of its instances), and timed in every mode at the slow and fast corners with propagated clocks, the top's constraints and each partition's own exceptions.

Results
-------

====== ====== ============== ============== ============== ==============
Mode   Corner Setup WNS (ps) Setup TNS (ps) Hold WNS (ps)  Hold TNS (ps)
====== ====== ============== ============== ============== ==============
func   FF     208.6          0.0            6.4            0.0
func   SS     5.0            0.0            27.6           0.0
shift  FF     751.4          0.0            6.4            0.0
shift  SS     564.9          0.0            27.6           0.0
====== ====== ============== ============== ============== ==============

Drivers without parasitics: 3054 in func ss, 3054 in func ff, 3054 in shift ss, 3054 in shift ff.

Worst paths across partition boundaries
---------------------------------------

The worst endpoints whose path starts in one level and ends in another.

Setup, func, FF
~~~~~~~~~~~~~~~

========== =============================================================== ===========================================
Slack (ps) Startpoint                                                      Endpoint
========== =============================================================== ===========================================
208.6      ``u_bank0/u_arb.ready_q$_SDFF_PP1_/QN``                         ``scan_out[1]``
208.8      ``u_bank2/u_response_queue.g_entry[1].entry_q[411]$_DFF_P_/QN`` ``scan_out[4]``
209.8      ``u_bank0/u_response_queue.g_entry[1].entry_q[411]$_DFF_P_/QN`` ``scan_out[0]``
219.3      ``u_bank2/u_arb.ready_q$_SDFF_PP1_/QN``                         ``scan_out[5]``
239.6      ``ack_valid[1]``                                                ``u_tracker/u_ack_cdc.in_any$_SDFF_PP0_/D``
========== =============================================================== ===========================================

Hold, func, FF
~~~~~~~~~~~~~~

========== ==================================================== =============================================
Slack (ps) Startpoint                                           Endpoint
========== ==================================================== =============================================
95.7       ``u_tracker/u_ack_cdc.entry_valid[20]$_DFFE_PP_/QN`` ``scan_out[9]``
103.8      ``u_tracker/u_ack_cdc.u_tx_down_sync.q$_DFF_P_/QN``  ``ack_ready``
122.9      ``ack_slot[15]``                                     ``u_tracker/u_ack_cdc.in_slot[15]$_DFF_P_/D``
125.4      ``ack_slot[30]``                                     ``u_tracker/u_ack_cdc.in_slot[30]$_DFF_P_/D``
126.4      ``ack_slot[7]``                                      ``u_tracker/u_ack_cdc.in_slot[7]$_DFF_P_/D``
========== ==================================================== =============================================

Setup, func, SS
~~~~~~~~~~~~~~~

========== ======================================================= =====================================================
Slack (ps) Startpoint                                              Endpoint
========== ======================================================= =====================================================
27.8       ``u_bank0/u_response_queue.rs_data[106]$_SDFF_PP0_/QN`` ``u_replay.u_buffer.g_entry[9].data[106]$_DFF_P_/D``
28.5       ``u_bank0/u_arb.ready_q$_SDFF_PP1_/QN``                 ``scan_out[1]``
29.3       ``u_bank0/u_response_queue.rs_data[106]$_SDFF_PP0_/QN`` ``u_replay.u_buffer.g_entry[4].data[106]$_DFF_P_/D``
29.3       ``u_bank0/u_response_queue.rs_data[106]$_SDFF_PP0_/QN`` ``u_replay.u_buffer.g_entry[10].data[106]$_DFF_P_/D``
30.4       ``u_bank0/u_response_queue.rs_data[106]$_SDFF_PP0_/QN`` ``u_replay.u_buffer.g_entry[3].data[106]$_DFF_P_/D``
========== ======================================================= =====================================================

Hold, func, SS
~~~~~~~~~~~~~~

========== ==================================================== =============================================
Slack (ps) Startpoint                                           Endpoint
========== ==================================================== =============================================
55.8       ``u_tracker/u_alloc.al_slot[3]$_DFF_P_/QN``          ``u_steer.al_slot_q[3]$_DFF_P_/D``
160.8      ``u_tracker/u_ack_cdc.entry_valid[20]$_DFFE_PP_/QN`` ``scan_out[9]``
188.5      ``u_tracker/u_ack_cdc.u_tx_down_sync.q$_DFF_P_/QN``  ``ack_ready``
254.4      ``scan_in[9]``                                       ``u_tracker/u_ack_cdc.in_slot[9]$_DFF_P_/SI``
258.5      ``ack_slot[15]``                                     ``u_tracker/u_ack_cdc.in_slot[15]$_DFF_P_/D``
========== ==================================================== =============================================

Setup, shift, FF
~~~~~~~~~~~~~~~~

========== =============================================================== =============================================
Slack (ps) Startpoint                                                      Endpoint
========== =============================================================== =============================================
2254.1     ``u_bank0/u_arb.ready_q$_SDFF_PP1_/QN``                         ``scan_out[1]``
2254.3     ``u_bank2/u_response_queue.g_entry[1].entry_q[411]$_DFF_P_/QN`` ``scan_out[4]``
2255.3     ``u_bank0/u_response_queue.g_entry[1].entry_q[411]$_DFF_P_/QN`` ``scan_out[0]``
2264.8     ``u_bank2/u_arb.ready_q$_SDFF_PP1_/QN``                         ``scan_out[5]``
2269.1     ``scan_in[9]``                                                  ``u_tracker/u_ack_cdc.in_slot[9]$_DFF_P_/SI``
========== =============================================================== =============================================

Hold, shift, FF
~~~~~~~~~~~~~~~

========== ==================================================== =============================================
Slack (ps) Startpoint                                           Endpoint
========== ==================================================== =============================================
95.7       ``u_tracker/u_ack_cdc.entry_valid[20]$_DFFE_PP_/QN`` ``scan_out[9]``
103.8      ``u_tracker/u_ack_cdc.u_tx_down_sync.q$_DFF_P_/QN``  ``ack_ready``
122.9      ``ack_slot[15]``                                     ``u_tracker/u_ack_cdc.in_slot[15]$_DFF_P_/D``
125.4      ``ack_slot[30]``                                     ``u_tracker/u_ack_cdc.in_slot[30]$_DFF_P_/D``
126.4      ``ack_slot[7]``                                      ``u_tracker/u_ack_cdc.in_slot[7]$_DFF_P_/D``
========== ==================================================== =============================================

Setup, shift, SS
~~~~~~~~~~~~~~~~

========== =============================================================== =============================================
Slack (ps) Startpoint                                                      Endpoint
========== =============================================================== =============================================
2074.0     ``u_bank0/u_arb.ready_q$_SDFF_PP1_/QN``                         ``scan_out[1]``
2093.4     ``scan_in[9]``                                                  ``u_tracker/u_ack_cdc.in_slot[9]$_DFF_P_/SI``
2099.5     ``u_bank0/u_response_queue.g_entry[1].entry_q[411]$_DFF_P_/QN`` ``scan_out[0]``
2100.6     ``u_bank2/u_response_queue.g_entry[1].entry_q[411]$_DFF_P_/QN`` ``scan_out[4]``
2101.5     ``u_bank2/u_arb.ready_q$_SDFF_PP1_/QN``                         ``scan_out[5]``
========== =============================================================== =============================================

Hold, shift, SS
~~~~~~~~~~~~~~~

========== ==================================================== =============================================
Slack (ps) Startpoint                                           Endpoint
========== ==================================================== =============================================
55.8       ``u_tracker/u_alloc.al_slot[3]$_DFF_P_/QN``          ``u_steer.al_slot_q[3]$_DFF_P_/D``
160.8      ``u_tracker/u_ack_cdc.entry_valid[20]$_DFFE_PP_/QN`` ``scan_out[9]``
188.5      ``u_tracker/u_ack_cdc.u_tx_down_sync.q$_DFF_P_/QN``  ``ack_ready``
254.4      ``scan_in[9]``                                       ``u_tracker/u_ack_cdc.in_slot[9]$_DFF_P_/SI``
258.5      ``ack_slot[15]``                                     ``u_tracker/u_ack_cdc.in_slot[15]$_DFF_P_/D``
========== ==================================================== =============================================

Verdict: FLAT PASS calne_rtb
