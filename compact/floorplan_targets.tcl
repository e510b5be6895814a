set planned_die {122.256 183.600}
set planned_aspect 1.502
set planned_utilization 0.578
set planned_channels {4.644 4.944}
set planned_channel_rows 3.5
set planned_backend pair
set planned_pin_sequence compact/pin_sequence.txt
