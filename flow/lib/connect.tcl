# cells added by placement and repair need their supply pins joined
global_connect
