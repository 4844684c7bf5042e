# Via resistance for extraction

# Give each cut layer the platform's via resistance, which the technology LEF lacks, so that the
# extraction counts the vias as sign-off's extraction does
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
puts "Extraction: via resistance set on V1 to V8"
