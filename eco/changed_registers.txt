# Registers of release 1.0 whose next state the check field changes, with the reason
u_sequencer.beat_data[4]  status beat bit 4 carries check bit 4 of the field after CONFIG_ERROR
u_sequencer.beat_data[5]  status beat bit 5 carries check bit 5 of the field after CONFIG_ERROR
u_sequencer.beat_data[6]  status beat bit 6 carries check bit 6 of the field after CONFIG_ERROR
u_sequencer.beat_data[7]  status beat bit 7 carries check bit 7 of the field after CONFIG_ERROR
u_sequencer.beat_data[8]  status beat bit 8 carries check bit 8 of the field after CONFIG_ERROR
u_sequencer.beat_data[9]  status beat bit 9 carries check bit 9 of the field after CONFIG_ERROR
u_sequencer.beat_data[10]  status beat bit 10 carries check bit 10 of the field after CONFIG_ERROR
u_sequencer.beat_data[11]  status beat bit 11 carries check bit 11 of the field after CONFIG_ERROR
u_sequencer.beat_data[12]  status beat bit 12 carries check bit 12 of the field after CONFIG_ERROR
