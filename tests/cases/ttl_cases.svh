// ipv4 ttl on both sides of 1
ttl_case("ipv4 ttl 0",
    '{version: 4, ttl: 0, after: AFTER_UDP, length: 64, default: 0},
    '{expired: 1, l3_type: 1, l3_offset: 14, ttl: 0, cut_at_end: 0, cut_at_depth: 0, unsupported: 0, fragment: 0});
ttl_case("ipv4 ttl 1",
    '{version: 4, ttl: 1, after: AFTER_UDP, length: 64, default: 0},
    '{expired: 1, l3_type: 1, l3_offset: 14, ttl: 1, cut_at_end: 0, cut_at_depth: 0, unsupported: 0, fragment: 0});
ttl_case("ipv4 ttl 2",
    '{version: 4, ttl: 2, after: AFTER_UDP, length: 64, default: 0},
    '{expired: 0, l3_type: 1, l3_offset: 14, ttl: 2, cut_at_end: 0, cut_at_depth: 0, unsupported: 0, fragment: 0});
ttl_case("ipv4 ttl 255",
    '{version: 4, ttl: 255, after: AFTER_UDP, length: 64, default: 0},
    '{expired: 0, l3_type: 1, l3_offset: 14, ttl: 255, cut_at_end: 0, cut_at_depth: 0, unsupported: 0, fragment: 0});

// ipv4 behind vlan tags
ttl_case("ipv4 ttl 0 behind one tag",
    '{tags: 1, version: 4, ttl: 0, after: AFTER_UDP, length: 64, default: 0},
    '{expired: 1, l3_type: 1, l3_offset: 18, ttl: 0, cut_at_end: 0, cut_at_depth: 0, unsupported: 0, fragment: 0});
ttl_case("ipv4 ttl 1 behind two tags",
    '{tags: 2, version: 4, ttl: 1, after: AFTER_UDP, length: 80, default: 0},
    '{expired: 1, l3_type: 1, l3_offset: 22, ttl: 1, cut_at_end: 0, cut_at_depth: 0, unsupported: 0, fragment: 0});
ttl_case("ipv4 ttl 2 behind two tags",
    '{tags: 2, version: 4, ttl: 2, after: AFTER_UDP, length: 80, default: 0},
    '{expired: 0, l3_type: 1, l3_offset: 22, ttl: 2, cut_at_end: 0, cut_at_depth: 0, unsupported: 0, fragment: 0});
ttl_case("ipv4 ttl 255 behind one tag",
    '{tags: 1, version: 4, ttl: 255, after: AFTER_UDP, length: 64, default: 0},
    '{expired: 0, l3_type: 1, l3_offset: 18, ttl: 255, cut_at_end: 0, cut_at_depth: 0, unsupported: 0, fragment: 0});

// ipv4 behind mpls labels
ttl_case("ipv4 ttl 0 behind one label",
    '{labels: 1, version: 4, ttl: 0, after: AFTER_UDP, length: 64, default: 0},
    '{expired: 1, l3_type: 1, l3_offset: 18, ttl: 0, cut_at_end: 0, cut_at_depth: 0, unsupported: 0, fragment: 0});
ttl_case("ipv4 ttl 1 behind four labels",
    '{labels: 4, version: 4, ttl: 1, after: AFTER_UDP, length: 100, default: 0},
    '{expired: 1, l3_type: 1, l3_offset: 30, ttl: 1, cut_at_end: 0, cut_at_depth: 0, unsupported: 0, fragment: 0});
ttl_case("ipv4 ttl 2 behind two labels",
    '{labels: 2, version: 4, ttl: 2, after: AFTER_UDP, length: 64, default: 0},
    '{expired: 0, l3_type: 1, l3_offset: 22, ttl: 2, cut_at_end: 0, cut_at_depth: 0, unsupported: 0, fragment: 0});
ttl_case("ipv4 ttl 255 behind three labels",
    '{labels: 3, version: 4, ttl: 255, after: AFTER_UDP, length: 100, default: 0},
    '{expired: 0, l3_type: 1, l3_offset: 26, ttl: 255, cut_at_end: 0, cut_at_depth: 0, unsupported: 0, fragment: 0});

// ipv4 behind tags and labels
ttl_case("ipv4 ttl 1 behind two tags and four labels",
    '{tags: 2, labels: 4, version: 4, ttl: 1, after: AFTER_UDP, length: 128, default: 0},
    '{expired: 1, l3_type: 1, l3_offset: 38, ttl: 1, cut_at_end: 0, cut_at_depth: 0, unsupported: 0, fragment: 0});
ttl_case("ipv4 ttl 0 behind one tag and two labels",
    '{tags: 1, labels: 2, version: 4, ttl: 0, after: AFTER_UDP, length: 200, default: 0},
    '{expired: 1, l3_type: 1, l3_offset: 26, ttl: 0, cut_at_end: 0, cut_at_depth: 0, unsupported: 0, fragment: 0});
ttl_case("ipv4 ttl 2 behind two tags and one label",
    '{tags: 2, labels: 1, version: 4, ttl: 2, after: AFTER_UDP, length: 64, default: 0},
    '{expired: 0, l3_type: 1, l3_offset: 26, ttl: 2, cut_at_end: 0, cut_at_depth: 0, unsupported: 0, fragment: 0});

// ipv6 hop limit on both sides of 1
ttl_case("ipv6 hop limit 0",
    '{version: 6, ttl: 0, after: AFTER_UDP, length: 64, default: 0},
    '{expired: 1, l3_type: 2, l3_offset: 14, ttl: 0, cut_at_end: 0, cut_at_depth: 0, unsupported: 0, fragment: 0});
ttl_case("ipv6 hop limit 1",
    '{version: 6, ttl: 1, after: AFTER_UDP, length: 64, default: 0},
    '{expired: 1, l3_type: 2, l3_offset: 14, ttl: 1, cut_at_end: 0, cut_at_depth: 0, unsupported: 0, fragment: 0});
ttl_case("ipv6 hop limit 2",
    '{version: 6, ttl: 2, after: AFTER_UDP, length: 64, default: 0},
    '{expired: 0, l3_type: 2, l3_offset: 14, ttl: 2, cut_at_end: 0, cut_at_depth: 0, unsupported: 0, fragment: 0});
ttl_case("ipv6 hop limit 255",
    '{version: 6, ttl: 255, after: AFTER_UDP, length: 64, default: 0},
    '{expired: 0, l3_type: 2, l3_offset: 14, ttl: 255, cut_at_end: 0, cut_at_depth: 0, unsupported: 0, fragment: 0});

// ipv6 behind vlan tags
ttl_case("ipv6 hop limit 0 behind two tags",
    '{tags: 2, version: 6, ttl: 0, after: AFTER_UDP, length: 80, default: 0},
    '{expired: 1, l3_type: 2, l3_offset: 22, ttl: 0, cut_at_end: 0, cut_at_depth: 0, unsupported: 0, fragment: 0});
ttl_case("ipv6 hop limit 1 behind one tag",
    '{tags: 1, version: 6, ttl: 1, after: AFTER_UDP, length: 70, default: 0},
    '{expired: 1, l3_type: 2, l3_offset: 18, ttl: 1, cut_at_end: 0, cut_at_depth: 0, unsupported: 0, fragment: 0});
ttl_case("ipv6 hop limit 2 behind two tags",
    '{tags: 2, version: 6, ttl: 2, after: AFTER_UDP, length: 100, default: 0},
    '{expired: 0, l3_type: 2, l3_offset: 22, ttl: 2, cut_at_end: 0, cut_at_depth: 0, unsupported: 0, fragment: 0});

// ipv6 behind mpls labels
ttl_case("ipv6 hop limit 0 behind three labels",
    '{labels: 3, version: 6, ttl: 0, after: AFTER_UDP, length: 100, default: 0},
    '{expired: 1, l3_type: 2, l3_offset: 26, ttl: 0, cut_at_end: 0, cut_at_depth: 0, unsupported: 0, fragment: 0});
ttl_case("ipv6 hop limit 1 behind one label",
    '{labels: 1, version: 6, ttl: 1, after: AFTER_UDP, length: 100, default: 0},
    '{expired: 1, l3_type: 2, l3_offset: 18, ttl: 1, cut_at_end: 0, cut_at_depth: 0, unsupported: 0, fragment: 0});
ttl_case("ipv6 hop limit 2 behind four labels",
    '{labels: 4, version: 6, ttl: 2, after: AFTER_UDP, length: 100, default: 0},
    '{expired: 0, l3_type: 2, l3_offset: 30, ttl: 2, cut_at_end: 0, cut_at_depth: 0, unsupported: 0, fragment: 0});

// ipv6 behind tags and labels
ttl_case("ipv6 hop limit 1 behind two tags and four labels",
    '{tags: 2, labels: 4, version: 6, ttl: 1, after: AFTER_UDP, length: 300, default: 0},
    '{expired: 1, l3_type: 2, l3_offset: 38, ttl: 1, cut_at_end: 0, cut_at_depth: 0, unsupported: 0, fragment: 0});
ttl_case("ipv6 hop limit 0 behind one tag and one label",
    '{tags: 1, labels: 1, version: 6, ttl: 0, after: AFTER_UDP, length: 90, default: 0},
    '{expired: 1, l3_type: 2, l3_offset: 22, ttl: 0, cut_at_end: 0, cut_at_depth: 0, unsupported: 0, fragment: 0});

// the fixed part of ipv6 ending at the packet end, and one byte past it
ttl_case("ipv6 hop limit 1 ending at the packet end, udp cut",
    '{tags: 2, labels: 4, version: 6, ttl: 1, after: AFTER_UDP, length: 78, default: 0},
    '{expired: 1, l3_type: 2, l3_offset: 38, ttl: 1, cut_at_end: 1, cut_at_depth: 0, unsupported: 0, fragment: 0});
ttl_case("ipv6 hop limit 1 one byte past the packet end",
    '{tags: 2, labels: 4, version: 6, ttl: 1, after: AFTER_UDP, length: 77, default: 0},
    '{expired: 0, l3_type: 2, l3_offset: 38, ttl: 0, cut_at_end: 1, cut_at_depth: 0, unsupported: 0, fragment: 0});
ttl_case("ipv6 hop limit 0 cut at the end of a 64-byte packet",
    '{tags: 2, labels: 4, version: 6, ttl: 0, after: AFTER_UDP, length: 64, default: 0},
    '{expired: 0, l3_type: 2, l3_offset: 38, ttl: 0, cut_at_end: 1, cut_at_depth: 0, unsupported: 0, fragment: 0});

// ipv4 with options: the whole header length counts, not the ttl byte
ttl_case("ipv4 ihl 15 ttl 1 ending at the packet end, udp cut",
    '{version: 4, ttl: 1, ihl: 15, after: AFTER_UDP, length: 74, default: 0},
    '{expired: 1, l3_type: 1, l3_offset: 14, ttl: 1, cut_at_end: 1, cut_at_depth: 0, unsupported: 0, fragment: 0});
ttl_case("ipv4 ihl 15 ttl 1 one byte past the packet end",
    '{version: 4, ttl: 1, ihl: 15, after: AFTER_UDP, length: 73, default: 0},
    '{expired: 0, l3_type: 1, l3_offset: 14, ttl: 0, cut_at_end: 1, cut_at_depth: 0, unsupported: 0, fragment: 0});
// a 34-byte packet is shorter than the aggregator sends, but the window rule still gives its parse
ttl_case("ipv4 ihl 15 ttl 1 cut after byte 20 of the header",
    '{version: 4, ttl: 1, ihl: 15, after: AFTER_UDP, length: 34, default: 0},
    '{expired: 0, l3_type: 1, l3_offset: 14, ttl: 0, cut_at_end: 1, cut_at_depth: 0, unsupported: 0, fragment: 0});
ttl_case("ipv4 ihl 15 ttl 0 cut at the end of a 64-byte packet",
    '{tags: 2, labels: 4, version: 4, ttl: 0, ihl: 15, after: AFTER_UDP, length: 64, default: 0},
    '{expired: 0, l3_type: 1, l3_offset: 38, ttl: 0, cut_at_end: 1, cut_at_depth: 0, unsupported: 0, fragment: 0});
ttl_case("ipv4 ihl 15 ttl 1 cut at the parse depth",
    '{tags: 2, labels: 4, version: 4, ttl: 1, ihl: 15, after: AFTER_UDP, length: 300, default: 0},
    '{expired: 0, l3_type: 1, l3_offset: 38, ttl: 0, cut_at_end: 0, cut_at_depth: 1, unsupported: 0, fragment: 0});
ttl_case("ipv4 ihl 15 ttl 1 cut at the end of a 96-byte packet",
    '{tags: 2, labels: 4, version: 4, ttl: 1, ihl: 15, after: AFTER_UDP, length: 96, default: 0},
    '{expired: 0, l3_type: 1, l3_offset: 38, ttl: 0, cut_at_end: 1, cut_at_depth: 0, unsupported: 0, fragment: 0});
ttl_case("ipv4 ihl 14 ttl 1 within the parse depth, udp cut",
    '{tags: 2, labels: 4, version: 4, ttl: 1, ihl: 14, after: AFTER_UDP, length: 300, default: 0},
    '{expired: 1, l3_type: 1, l3_offset: 38, ttl: 1, cut_at_end: 0, cut_at_depth: 1, unsupported: 0, fragment: 0});
ttl_case("ipv4 ihl 3 ttl 1 takes 20 bytes",
    '{version: 4, ttl: 1, ihl: 3, after: AFTER_UDP, length: 64, default: 0},
    '{expired: 1, l3_type: 1, l3_offset: 14, ttl: 1, cut_at_end: 0, cut_at_depth: 0, unsupported: 0, fragment: 0});

// l4 and extension headers cut behind a whole l3 header
ttl_case("64-byte udp with ttl 1 behind two tags and four labels, udp cut",
    '{tags: 2, labels: 4, version: 4, ttl: 1, after: AFTER_UDP, length: 64, default: 0},
    '{expired: 1, l3_type: 1, l3_offset: 38, ttl: 1, cut_at_end: 1, cut_at_depth: 0, unsupported: 0, fragment: 0});
ttl_case("ipv4 ttl 0 behind two tags and two labels, tcp cut",
    '{tags: 2, labels: 2, version: 4, ttl: 0, after: AFTER_TCP, length: 64, default: 0},
    '{expired: 1, l3_type: 1, l3_offset: 30, ttl: 0, cut_at_end: 1, cut_at_depth: 0, unsupported: 0, fragment: 0});
ttl_case("ipv6 hop limit 1, hop-by-hop past the parse depth",
    '{version: 6, ttl: 1, after: AFTER_LONG_HOP_BY_HOP, length: 300, default: 0},
    '{expired: 1, l3_type: 2, l3_offset: 14, ttl: 1, cut_at_end: 0, cut_at_depth: 1, unsupported: 0, fragment: 0});
ttl_case("ipv6 hop limit 0, hop-by-hop past the packet end",
    '{version: 6, ttl: 0, after: AFTER_LONG_HOP_BY_HOP, length: 80, default: 0},
    '{expired: 1, l3_type: 2, l3_offset: 14, ttl: 0, cut_at_end: 1, cut_at_depth: 0, unsupported: 0, fragment: 0});
ttl_case("ipv6 hop limit 1, second extension header past the parse depth",
    '{version: 6, ttl: 1, after: AFTER_TWO_EXTENSIONS, length: 300, default: 0},
    '{expired: 1, l3_type: 2, l3_offset: 14, ttl: 1, cut_at_end: 0, cut_at_depth: 1, unsupported: 0, fragment: 0});
ttl_case("ipv6 hop limit 0, second extension header past the packet end",
    '{version: 6, ttl: 0, after: AFTER_TWO_EXTENSIONS, length: 80, default: 0},
    '{expired: 1, l3_type: 2, l3_offset: 14, ttl: 0, cut_at_end: 1, cut_at_depth: 0, unsupported: 0, fragment: 0});
ttl_case("ipv6 hop limit 2, second extension header past the parse depth",
    '{version: 6, ttl: 2, after: AFTER_TWO_EXTENSIONS, length: 300, default: 0},
    '{expired: 0, l3_type: 2, l3_offset: 14, ttl: 2, cut_at_end: 0, cut_at_depth: 1, unsupported: 0, fragment: 0});

// non-first fragments and unsupported next headers
ttl_case("ipv4 ttl 1 non-first fragment",
    '{version: 4, ttl: 1, after: AFTER_FRAGMENT, length: 64, default: 0},
    '{expired: 1, l3_type: 1, l3_offset: 14, ttl: 1, cut_at_end: 0, cut_at_depth: 0, unsupported: 0, fragment: 1});
ttl_case("ipv4 ttl 2 non-first fragment",
    '{version: 4, ttl: 2, after: AFTER_FRAGMENT, length: 64, default: 0},
    '{expired: 0, l3_type: 1, l3_offset: 14, ttl: 2, cut_at_end: 0, cut_at_depth: 0, unsupported: 0, fragment: 1});
ttl_case("ipv6 hop limit 0 non-first fragment",
    '{version: 6, ttl: 0, after: AFTER_FRAGMENT, length: 100, default: 0},
    '{expired: 1, l3_type: 2, l3_offset: 14, ttl: 0, cut_at_end: 0, cut_at_depth: 0, unsupported: 0, fragment: 1});
ttl_case("ipv6 hop limit 1 non-first fragment behind two tags and two labels",
    '{tags: 2, labels: 2, version: 6, ttl: 1, after: AFTER_FRAGMENT, length: 100, default: 0},
    '{expired: 1, l3_type: 2, l3_offset: 30, ttl: 1, cut_at_end: 0, cut_at_depth: 0, unsupported: 0, fragment: 1});
ttl_case("ipv4 ttl 0 with an unsupported protocol",
    '{version: 4, ttl: 0, after: AFTER_UNKNOWN, length: 64, default: 0},
    '{expired: 1, l3_type: 1, l3_offset: 14, ttl: 0, cut_at_end: 0, cut_at_depth: 0, unsupported: 1, fragment: 0});
ttl_case("ipv4 ttl 2 with an unsupported protocol",
    '{version: 4, ttl: 2, after: AFTER_UNKNOWN, length: 64, default: 0},
    '{expired: 0, l3_type: 1, l3_offset: 14, ttl: 2, cut_at_end: 0, cut_at_depth: 0, unsupported: 1, fragment: 0});
ttl_case("ipv6 hop limit 1 with an unsupported next header behind one label",
    '{labels: 1, version: 6, ttl: 1, after: AFTER_UNKNOWN, length: 80, default: 0},
    '{expired: 1, l3_type: 2, l3_offset: 18, ttl: 1, cut_at_end: 0, cut_at_depth: 0, unsupported: 1, fragment: 0});

// tunnels: only the outer header counts
ttl_case("outer ttl 64, inner ipv4 ttl 0 behind gre",
    '{version: 4, ttl: 64, after: AFTER_GRE_IPV4, inner_ttl: 0, length: 100, default: 0},
    '{expired: 0, l3_type: 1, l3_offset: 14, ttl: 64, cut_at_end: 0, cut_at_depth: 0, unsupported: 0, fragment: 0});
ttl_case("outer ttl 64, inner ipv6 hop limit 1 behind gre",
    '{version: 4, ttl: 64, after: AFTER_GRE_IPV6, inner_ttl: 1, length: 100, default: 0},
    '{expired: 0, l3_type: 1, l3_offset: 14, ttl: 64, cut_at_end: 0, cut_at_depth: 0, unsupported: 0, fragment: 0});
ttl_case("outer ttl 64, inner ipv4 ttl 1 behind vxlan",
    '{version: 4, ttl: 64, after: AFTER_VXLAN_IPV4, inner_ttl: 1, length: 128, default: 0},
    '{expired: 0, l3_type: 1, l3_offset: 14, ttl: 64, cut_at_end: 0, cut_at_depth: 0, unsupported: 0, fragment: 0});
ttl_case("outer hop limit 64, inner ipv6 hop limit 0 cut behind gre",
    '{version: 6, ttl: 64, after: AFTER_GRE_IPV6, inner_ttl: 0, length: 128, default: 0},
    '{expired: 0, l3_type: 2, l3_offset: 14, ttl: 64, cut_at_end: 0, cut_at_depth: 1, unsupported: 0, fragment: 0});
ttl_case("outer ttl 1, inner ipv4 ttl 64 behind gre",
    '{version: 4, ttl: 1, after: AFTER_GRE_IPV4, inner_ttl: 64, length: 100, default: 0},
    '{expired: 1, l3_type: 1, l3_offset: 14, ttl: 1, cut_at_end: 0, cut_at_depth: 0, unsupported: 0, fragment: 0});
ttl_case("outer hop limit 0, inner ipv4 ttl 200 behind gre",
    '{version: 6, ttl: 0, after: AFTER_GRE_IPV4, inner_ttl: 200, length: 100, default: 0},
    '{expired: 1, l3_type: 2, l3_offset: 14, ttl: 0, cut_at_end: 0, cut_at_depth: 0, unsupported: 0, fragment: 0});
ttl_case("outer ttl 0, inner ipv4 ttl 0 behind one tag and vxlan",
    '{tags: 1, version: 4, ttl: 0, after: AFTER_VXLAN_IPV4, inner_ttl: 0, length: 128, default: 0},
    '{expired: 1, l3_type: 1, l3_offset: 18, ttl: 0, cut_at_end: 0, cut_at_depth: 0, unsupported: 0, fragment: 0});

// no outer l3 header
ttl_case("arp ethertype, ones where a ttl could be read",
    '{version: 0, ttl: 1, after: AFTER_UNKNOWN, length: 64, default: 0},
    '{expired: 0, l3_type: 0, l3_offset: 0, ttl: 0, cut_at_end: 0, cut_at_depth: 0, unsupported: 1, fragment: 0});
ttl_case("mpls with an unknown version nibble, ones past the stack",
    '{labels: 2, version: 0, ttl: 1, after: AFTER_UNKNOWN, length: 64, default: 0},
    '{expired: 0, l3_type: 0, l3_offset: 0, ttl: 0, cut_at_end: 0, cut_at_depth: 0, unsupported: 1, fragment: 0});
// a stack that ends under 20 bytes before the limit records no l3 type; only a short packet reaches it
ttl_case("ipv4 ttl 1 starting 19 bytes before the end of a 57-byte packet",
    '{tags: 2, labels: 4, version: 4, ttl: 1, after: AFTER_UDP, length: 57, default: 0},
    '{expired: 0, l3_type: 0, l3_offset: 38, ttl: 0, cut_at_end: 1, cut_at_depth: 0, unsupported: 0, fragment: 0});

// profiles without ipv4, ipv6 and mpls, each written from both halves
ttl_operation("profile of port 21 without ipv4",
    16'h88b5, 8'h01, 8'h35, 32'h1fb, header_vector::reply(0, 0, 8'h35, 8'h01), 0);
ttl_operation("profile of port 22 without ipv6",
    16'h88b5, 8'h01, 8'h36, 32'h1f7, header_vector::reply(0, 0, 8'h36, 8'h01), 0);
ttl_operation("profile of port 23 without mpls",
    16'h88b5, 8'h01, 8'h37, 32'h1fd, header_vector::reply(0, 0, 8'h37, 8'h01), 0);
ttl_case("ipv4 ttl 1 from a port without ipv4",
    '{port: 21, version: 4, ttl: 1, after: AFTER_UDP, length: 64, default: 0},
    '{expired: 0, l3_type: 0, l3_offset: 0, ttl: 0, cut_at_end: 0, cut_at_depth: 0, unsupported: 1, fragment: 0});
ttl_case("ipv6 hop limit 0 from a port without ipv6",
    '{port: 22, version: 6, ttl: 0, after: AFTER_UDP, length: 64, default: 0},
    '{expired: 0, l3_type: 0, l3_offset: 0, ttl: 0, cut_at_end: 0, cut_at_depth: 0, unsupported: 1, fragment: 0});
ttl_case("ipv4 ttl 1 behind a label from a port without mpls",
    '{port: 23, labels: 1, version: 4, ttl: 1, after: AFTER_UDP, length: 64, default: 0},
    '{expired: 0, l3_type: 0, l3_offset: 0, ttl: 0, cut_at_end: 0, cut_at_depth: 0, unsupported: 1, fragment: 0});
ttl_case("ipv4 ttl 1 from a port without ipv6",
    '{port: 22, version: 4, ttl: 1, after: AFTER_UDP, length: 64, default: 0},
    '{expired: 1, l3_type: 1, l3_offset: 14, ttl: 1, cut_at_end: 0, cut_at_depth: 0, unsupported: 0, fragment: 0});

// configuration replies, whatever the bytes where a ttl could be read
ttl_operation("read of tpid1 behind the ipv4 ethertype",
    16'h0800, 8'h02, 8'h01, 32'h0, header_vector::reply(0, 32'h8100, 8'h01, 8'h02), 0);
ttl_operation("read of the vxlan port behind the ipv6 ethertype",
    16'h86dd, 8'h02, 8'h02, 32'h0, header_vector::reply(0, 32'd4789, 8'h02, 8'h02), 0);
ttl_operation("operation 0x45 behind the ipv4 ethertype, an ipv4 header with ttl 1",
    16'h0800, 8'h45, 8'h00, 32'h002e_1c46, header_vector::reply(1, 0, 8'h00, 8'h45), 0);
ttl_operation("operation 0x60 behind the ipv6 ethertype, an ipv6 header with hop limit 1",
    16'h86dd, 8'h60, 8'h00, 32'h0000_0028, header_vector::reply(1, 0, 8'h00, 8'h60), 0);
ttl_operation("profile of port 21 back to its reset value",
    16'h88b5, 8'h01, 8'h35, 32'h1ff, header_vector::reply(0, 0, 8'h35, 8'h01), 0);
ttl_operation("profile of port 22 back to its reset value",
    16'h88b5, 8'h01, 8'h36, 32'h1ff, header_vector::reply(0, 0, 8'h36, 8'h01), 0);
ttl_operation("profile of port 23 back to its reset value",
    16'h88b5, 8'h01, 8'h37, 32'h1ff, header_vector::reply(0, 0, 8'h37, 8'h01), 0);
ttl_case("ipv4 ttl 1 from port 21 after its profile is restored",
    '{port: 21, version: 4, ttl: 1, after: AFTER_UDP, length: 64, default: 0},
    '{expired: 1, l3_type: 1, l3_offset: 14, ttl: 1, cut_at_end: 0, cut_at_depth: 0, unsupported: 0, fragment: 0});
