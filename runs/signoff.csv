name,figure,value
chehalis_gzc-base,hold_slack_ns,-0.021099
chehalis_gzc-base,period_ns,7.352
chehalis_gzc-base,setup_slack_ns,0.039361
chehalis_gzc-base,wire_length_um,4.1656e+06
chehalis_gzc-eco,hold_slack_ns,0.030561
chehalis_gzc-eco,period_ns,7.352
chehalis_gzc-eco,setup_slack_ns,0.20666
chehalis_gzc-eco,wire_length_um,4.06336e+06
