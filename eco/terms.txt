# Timer-zero terms: the readers of each bank timer's bit 0 take the OR of
# bit 0 and the new fifth bit, so the issue pick sees the five-bit zero test
# register                              new bit
u_request_path.u_issue.timer[0]         u_request_path.u_issue.timer_high[0]
u_request_path.u_issue.timer[4]         u_request_path.u_issue.timer_high[1]
u_request_path.u_issue.timer[8]         u_request_path.u_issue.timer_high[2]
u_request_path.u_issue.timer[12]        u_request_path.u_issue.timer_high[3]
u_request_path.u_issue.timer[16]        u_request_path.u_issue.timer_high[4]
u_request_path.u_issue.timer[20]        u_request_path.u_issue.timer_high[5]
u_request_path.u_issue.timer[24]        u_request_path.u_issue.timer_high[6]
u_request_path.u_issue.timer[28]        u_request_path.u_issue.timer_high[7]
