# Registers whose next state the RTL change touches: the written busy time
# (bit 0 takes the five-bit zero test, bit 4 is new), the read-back byte
# (bit 4 of a BUSY read), the fetched and core copies, and the bank timers
u_ring.busy_time[0]
u_ring.busy_time[4]
u_ring.frame_data[4]
u_ring.fetch_busy_time[4]
u_config.config_busy_time[4]
u_request_path.u_issue.timer[*]
u_request_path.u_issue.timer_high[*]
