# Registers whose next state the change of release 1.4 alters
# Configuration transfer: none starts while the hclk side sees the core
# reset, and one in flight is dropped
u_regs.config_load_q*
u_regs.config_req_q*
u_regs.config_pending_q*
u_regs.retrain_q*
u_regs.config_hold_q*
# Sync check: the period of the last training that started
u_sync_dist.period_check_q*
u_sync_dist.check_armed_q*
u_sync_dist.off_period_q*
u_sync_dist.off_period_event_q*
# Tracker: each link's period from its training, close and missing syncs
u_skew_tracker.period_q*
u_skew_tracker.pending_q*
u_skew_tracker.age_q*
u_skew_tracker.since_q*
u_skew_tracker.near_q*
u_skew_tracker.due_q*
