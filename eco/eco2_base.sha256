# sha256 of release 2.0's routed slice as make rebuilds it (clean make signoff of e16ab77), the start of eco 2
8f34d2c605a27edfc157d648c8e8445a0ec7c01fa416853980769f2f96ac7ee9  final.odb
25532c8a97b44ea353b7a884da361647ebe2bc7b3080bc80adb5f0329974aab7  final.def
