// Tag rule on the front end

bind rxa_lane_rx rxa_prove_tag_rule #(.ASSUME(0)) u_prove_tag_rule (.*);
