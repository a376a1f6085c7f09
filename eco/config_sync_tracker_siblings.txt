# New registers of release 1.4 (a regular expression) and the released
# register beside which each goes, on the same clock: each link's sync
# count and compare flags beside its age, and the sync check's period and
# flag beside the period that they copy
u_skew_tracker\.(since_q\[[0-9]\]|near_q\[0\]|due_q\[0\])\$.* u_skew_tracker.age_q[0]$_DFFE_PP_
u_skew_tracker\.(since_q\[1[0-9]\]|near_q\[1\]|due_q\[1\])\$.* u_skew_tracker.age_q[10]$_DFFE_PP_
u_skew_tracker\.(since_q\[2[0-9]\]|near_q\[2\]|due_q\[2\])\$.* u_skew_tracker.age_q[20]$_DFFE_PP_
u_skew_tracker\.(since_q\[3[0-9]\]|near_q\[3\]|due_q\[3\])\$.* u_skew_tracker.age_q[30]$_DFFE_PP_
u_sync_dist\.(period_check_q\[[0-9]+\]|check_armed_q)\$.* u_sync_dist.period_expected_q[0]$_DFF_P_
