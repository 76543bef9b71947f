# a framer event held valid after its first cycle
s/^\( *alarm_event_valid <= alarm_changed\);$/\1 || alarm_event_valid;/
