read_db build/place/straw_trigger.odb
write_def build/place/straw_trigger.def
