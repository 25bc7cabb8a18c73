// Head rule taken from the lane proof

bind rxa_fifo_read rxa_prove_head_rule #(.ASSUME(1)) u_prove_head_rule (.*);
