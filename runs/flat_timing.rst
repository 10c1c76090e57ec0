Flat timing of calne_rtb
========================

The top was linked with the final netlists of every level, each read with the parasitics extracted for its views (a partition's once for each of its instances), and timed in every mode at the slow and fast corners with propagated clocks, the top's constraints and each partition's own exceptions.

Results
-------

====== ====== ============== ============== ============== ==============
Mode   Corner Setup WNS (ps) Setup TNS (ps) Hold WNS (ps)  Hold TNS (ps)
====== ====== ============== ============== ============== ==============
func   FF     173.2          0.0            3.0            0.0
func   SS     20.7           0.0            23.8           0.0
shift  FF     750.5          0.0            3.0            0.0
shift  SS     566.0          0.0            23.8           0.0
====== ====== ============== ============== ============== ==============

Drivers without parasitics: 3056 in func ss, 3056 in func ff, 3056 in shift ss, 3056 in shift ff.

Worst paths across partition boundaries
---------------------------------------

The worst endpoints whose path starts in one level and ends in another.

Setup, func, FF
~~~~~~~~~~~~~~~

========== =============================================================== ===========================================
Slack (ps) Startpoint                                                      Endpoint
========== =============================================================== ===========================================
182.5      ``u_bank2/u_arb.ready_q$_SDFF_PP1_/QN``                         ``scan_out[5]``
207.3      ``u_bank2/u_response_queue.g_entry[1].entry_q[411]$_DFF_P_/QN`` ``scan_out[4]``
221.7      ``u_bank0/u_arb.ready_q$_SDFF_PP1_/QN``                         ``scan_out[1]``
224.7      ``u_bank0/u_response_queue.g_entry[1].entry_q[411]$_DFF_P_/QN`` ``scan_out[0]``
243.5      ``ack_gen[6]``                                                  ``u_tracker/u_ack_cdc.in_gen[6]$_DFF_P_/D``
========== =============================================================== ===========================================

Hold, func, FF
~~~~~~~~~~~~~~

========== =============================================== ====================================
Slack (ps) Startpoint                                      Endpoint
========== =============================================== ====================================
11.6       ``u_tracker/u_alloc.al_slot[2]$_DFF_P_/QN``     ``u_steer.al_slot_q[2]$_DFF_P_/D``
14.0       ``u_tracker/u_alloc.al_slot[5]$_DFF_P_/QN``     ``u_steer.al_slot_q[5]$_DFF_P_/D``
14.2       ``u_tracker/u_replay_q.rp_len[3]$_DFFE_PP_/QN`` ``u_replay.request_q[43]$_DFF_P_/D``
14.9       ``u_tracker/u_alloc.al_slot[4]$_DFF_P_/QN``     ``u_steer.al_slot_q[4]$_DFF_P_/D``
15.8       ``u_tracker/u_alloc.al_slot[6]$_DFF_P_/QN``     ``u_steer.al_slot_q[6]$_DFF_P_/D``
========== =============================================== ====================================

Setup, func, SS
~~~~~~~~~~~~~~~

========== ======================================= =============================================
Slack (ps) Startpoint                              Endpoint
========== ======================================= =============================================
30.5       ``ack_slot[10]``                        ``u_tracker/u_ack_cdc.in_slot[10]$_DFF_P_/D``
32.7       ``ack_slot[4]``                         ``u_tracker/u_ack_cdc.in_slot[4]$_DFF_P_/D``
40.9       ``ack_slot[20]``                        ``u_tracker/u_ack_cdc.in_slot[20]$_DFF_P_/D``
41.0       ``u_bank2/u_arb.ready_q$_SDFF_PP1_/QN`` ``scan_out[5]``
41.6       ``ack_slot[26]``                        ``u_tracker/u_ack_cdc.in_slot[26]$_DFF_P_/D``
========== ======================================= =============================================

Hold, func, SS
~~~~~~~~~~~~~~

========== =========================================== ==================================
Slack (ps) Startpoint                                  Endpoint
========== =========================================== ==================================
42.8       ``u_tracker/u_alloc.al_slot[2]$_DFF_P_/QN`` ``u_steer.al_slot_q[2]$_DFF_P_/D``
46.6       ``u_tracker/u_alloc.al_slot[5]$_DFF_P_/QN`` ``u_steer.al_slot_q[5]$_DFF_P_/D``
49.6       ``u_tracker/u_alloc.al_slot[4]$_DFF_P_/QN`` ``u_steer.al_slot_q[4]$_DFF_P_/D``
50.3       ``u_tracker/u_alloc.al_slot[6]$_DFF_P_/QN`` ``u_steer.al_slot_q[6]$_DFF_P_/D``
51.1       ``u_tracker/u_alloc.al_slot[1]$_DFF_P_/QN`` ``u_steer.al_slot_q[1]$_DFF_P_/D``
========== =========================================== ==================================

Setup, shift, FF
~~~~~~~~~~~~~~~~

========== =============================================================== =============================================
Slack (ps) Startpoint                                                      Endpoint
========== =============================================================== =============================================
2228.0     ``u_bank2/u_arb.ready_q$_SDFF_PP1_/QN``                         ``scan_out[5]``
2252.8     ``u_bank2/u_response_queue.g_entry[1].entry_q[411]$_DFF_P_/QN`` ``scan_out[4]``
2258.9     ``scan_in[9]``                                                  ``u_tracker/u_ack_cdc.in_slot[8]$_DFF_P_/SI``
2267.2     ``u_bank0/u_arb.ready_q$_SDFF_PP1_/QN``                         ``scan_out[1]``
2270.2     ``u_bank0/u_response_queue.g_entry[1].entry_q[411]$_DFF_P_/QN`` ``scan_out[0]``
========== =============================================================== =============================================

Hold, shift, FF
~~~~~~~~~~~~~~~

========== =============================================== ====================================
Slack (ps) Startpoint                                      Endpoint
========== =============================================== ====================================
11.6       ``u_tracker/u_alloc.al_slot[2]$_DFF_P_/QN``     ``u_steer.al_slot_q[2]$_DFF_P_/D``
14.0       ``u_tracker/u_alloc.al_slot[5]$_DFF_P_/QN``     ``u_steer.al_slot_q[5]$_DFF_P_/D``
14.2       ``u_tracker/u_replay_q.rp_len[3]$_DFFE_PP_/QN`` ``u_replay.request_q[43]$_DFF_P_/D``
14.9       ``u_tracker/u_alloc.al_slot[4]$_DFF_P_/QN``     ``u_steer.al_slot_q[4]$_DFF_P_/D``
15.8       ``u_tracker/u_alloc.al_slot[6]$_DFF_P_/QN``     ``u_steer.al_slot_q[6]$_DFF_P_/D``
========== =============================================== ====================================

Setup, shift, SS
~~~~~~~~~~~~~~~~

========== =============================================================== =============================================
Slack (ps) Startpoint                                                      Endpoint
========== =============================================================== =============================================
2086.5     ``u_bank2/u_arb.ready_q$_SDFF_PP1_/QN``                         ``scan_out[5]``
2087.6     ``scan_in[9]``                                                  ``u_tracker/u_ack_cdc.in_slot[8]$_DFF_P_/SI``
2103.7     ``u_bank2/u_response_queue.g_entry[1].entry_q[411]$_DFF_P_/QN`` ``scan_out[4]``
2133.6     ``u_bank0/u_response_queue.g_entry[1].entry_q[411]$_DFF_P_/QN`` ``scan_out[0]``
2136.8     ``u_bank0/u_arb.ready_q$_SDFF_PP1_/QN``                         ``scan_out[1]``
========== =============================================================== =============================================

Hold, shift, SS
~~~~~~~~~~~~~~~

========== =========================================== ==================================
Slack (ps) Startpoint                                  Endpoint
========== =========================================== ==================================
42.8       ``u_tracker/u_alloc.al_slot[2]$_DFF_P_/QN`` ``u_steer.al_slot_q[2]$_DFF_P_/D``
46.6       ``u_tracker/u_alloc.al_slot[5]$_DFF_P_/QN`` ``u_steer.al_slot_q[5]$_DFF_P_/D``
49.6       ``u_tracker/u_alloc.al_slot[4]$_DFF_P_/QN`` ``u_steer.al_slot_q[4]$_DFF_P_/D``
50.3       ``u_tracker/u_alloc.al_slot[6]$_DFF_P_/QN`` ``u_steer.al_slot_q[6]$_DFF_P_/D``
51.1       ``u_tracker/u_alloc.al_slot[1]$_DFF_P_/QN`` ``u_steer.al_slot_q[1]$_DFF_P_/D``
========== =========================================== ==================================

Verdict: FLAT PASS calne_rtb
