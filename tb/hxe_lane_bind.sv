// Lane port checkers in the top

bind hxe_lane hxe_lane_check u_lane_check (.*);
