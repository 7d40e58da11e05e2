# New registers, each with the register whose clock net, scan enable and
# cell it takes: busy_time on the ring tree, the fetched and core copies
# behind their clock gates, and each bank's timer bit on its own branch
# new register                          register beside it
u_ring.busy_time[4]                     u_ring.busy_time[3]
u_ring.fetch_busy_time[4]               u_ring.fetch_busy_time[3]
u_config.config_busy_time[4]            u_config.config_busy_time[3]
u_request_path.u_issue.timer_high[0]    u_request_path.u_issue.timer[3]
u_request_path.u_issue.timer_high[1]    u_request_path.u_issue.timer[7]
u_request_path.u_issue.timer_high[2]    u_request_path.u_issue.timer[11]
u_request_path.u_issue.timer_high[3]    u_request_path.u_issue.timer[15]
u_request_path.u_issue.timer_high[4]    u_request_path.u_issue.timer[19]
u_request_path.u_issue.timer_high[5]    u_request_path.u_issue.timer[23]
u_request_path.u_issue.timer_high[6]    u_request_path.u_issue.timer[27]
u_request_path.u_issue.timer_high[7]    u_request_path.u_issue.timer[31]
